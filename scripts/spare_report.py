#!/usr/bin/env python3
"""Spare groups of a routed layout: their mix, ties and reach, and the released patches mapped onto them."""

import argparse
import csv
import glob
import os
import re
import sys
import statistics
import time
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z][a-z0-9]*)_(\d+)$")
MASTER_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)x(\d*p?\d+)[A-Za-z]*_ASAP7_75t_(L|R|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
REGISTER_FUNCTIONS = {"DFFHQN", "SDFH"}
FLOP_TIED_LOW = ("D", "SE", "SI", "CLK")
TIE_FANOUT = 8
USED_HEADER = ["instance", "master", "group", "kind", "use"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="layout with the spare groups")
parser.add_argument("--cells-def", help="layout whose cell places the reach is measured from (default: --def)")
parser.add_argument("--patch-cells", required=True, help="cells of the released patches with the registers they connect")
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's standard cells and SRAMs)")
parser.add_argument("--reach", type=float, default=25.0)
parser.add_argument("--zone", nargs="+", default=["u_regs", "u_assembler", "u_scrambler"])
parser.add_argument("--zone-limit", type=float, default=12.5)
parser.add_argument("--sizing-reach", type=float, default=40.0)
parser.add_argument("--drop-kind", help="spares of this kind are left out of the sizing test")
parser.add_argument("--beyond", help="CSV of instance,reason: zone cells that may stand beyond the zone's reach, each "
                    "with the reason that no metal-only change would put a spare to use at its place")
parser.add_argument("--used", help="list of the spares that a metal-only change put to use")
args = parser.parse_args()

started = time.time()
results = []
details = []


def item(name, passed, text, lines=()):
    line = f"{'PASS' if passed else 'FAIL'} {name}: {text}"
    results.append((name, passed, line))
    details.append("")
    details.append(line)
    details.extend(f"  {entry}" for entry in lines)
    print(line, flush=True)
    if not passed:
        for entry in list(lines)[:3]:
            print(f"  {entry}")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def unescape(name):
    return name.replace("\\", "")


def function_of(master):
    """Logic function, drive and flavour of a kit cell (AND2x2_ASAP7_75t_R is AND2, 2, R)."""
    match = MASTER_NAME.match(master)
    if not match:
        return None
    function, drive, flavour = match.groups()
    whole, _, fraction = drive.partition("p")
    value = float(whole or 0) + (float("0." + fraction) if fraction else 0.0)
    if function in REGISTER_FUNCTIONS:
        function = "SDFH"
    return function, value, flavour


def show_drive(value):
    return f"{value:g}"


# Kit cells
def lef_files():
    if args.lef:
        return args.lef
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        return []
    folder = os.path.join(platform, "lef")
    files = [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    return files + sorted(glob.glob(os.path.join(folder, "fakeram*.lef")))


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "inputs": [], "outputs": []}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "END" and pin and words[1:2] == [pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].append(pin["name"])
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif not pin and words[0] == "CLASS":
                    macro["class"] = words[1]
                elif not pin and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    return masters


# Layout
def read_def(path, with_nets):
    """Components, and the connections of every net that names a spare cell or is named as one."""
    layout = {"units": None, "components": {}, "nets": {}, "pins": {}, "unparsed": []}
    components = layout["components"]
    nets = layout["nets"]
    section = None
    statement = []
    inside = False
    collecting = False
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS ") and with_nets:
                    section = "nets"
                elif line.startswith("END DESIGN"):
                    break
                continue
            stripped = line.strip()

            # Ports, at the place of their first shape
            if section == "pins":
                if stripped.startswith("END PINS"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    statement = [stripped]
                else:
                    statement.append(stripped)
                text = " ".join(statement)
                placement = PLACEMENT.search(text)
                if placement and text.split()[1] not in layout["pins"]:
                    layout["pins"][text.split()[1]] = (int(placement.group(2)), int(placement.group(3)))
                if stripped.endswith(";"):
                    statement = []
                continue

            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    if not with_nets:
                        break
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split()
                placement = PLACEMENT.search(text)
                if len(words) < 4 or words[0] != "-" or not placement:
                    if "spare_" in text:
                        layout["unparsed"].append(text)
                    if len(words) >= 3 and words[0] == "-":
                        components[words[1]] = (words[2], None, None, None)
                    continue
                components[words[1]] = (words[2], int(placement.group(2)), int(placement.group(3)),
                                        placement.group(4))
                continue

            if stripped.startswith("END NETS"):
                section = None
                continue
            if not inside:
                if not stripped.startswith("- "):
                    if "spare_" in stripped:
                        layout["unparsed"].append(stripped)
                    continue
                inside = True
                collecting = True
                statement = []
                text = stripped[2:]
            else:
                text = stripped
            if collecting:
                cut = len(text)
                for mark in "+;":
                    position = text.find(mark)
                    if 0 <= position < cut:
                        cut = position
                statement.append(text[:cut])
                if cut < len(text):
                    collecting = False
                    connections = " ".join(statement)
                    if "spare_" in connections:
                        words = connections.split(None, 1)
                        rest = words[1] if len(words) > 1 else ""
                        if not words or CONNECTION.sub("", rest).strip():
                            layout["unparsed"].append(connections)
                        else:
                            nets[words[0]] = CONNECTION.findall(rest)
            if stripped.endswith(";"):
                inside = False
    if section is not None or layout["units"] is None:
        layout["unparsed"].append(f"{path} ends inside its {section or 'header'}")
    return layout


def centre(component, masters, units):
    master, x, y, orient = component
    if x is None or master not in masters or not masters[master]["size"]:
        return None
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def readable(path):
    try:
        with open(path):
            return None
    except OSError as error:
        return f"cannot read {path} ({error.strerror})"


# Inputs
problems = []
paths = lef_files()
if not paths:
    problems.append("no LEF files: PLATFORM_DIR and FLOW_HOME are not set")
for path in [args.def_file, args.patch_cells] + paths:
    problem = readable(path)
    if problem:
        problems.append(problem)
masters = read_lef([path for path in paths if not readable(path)])
if paths and not masters:
    problems.append("no cells in the LEF files")

layout = None
if not readable(args.def_file):
    layout = read_def(args.def_file, True)
cell_layout = layout
if args.cells_def and layout:
    cell_layout = None if readable(args.cells_def) else read_def(args.cells_def, False)

# Patch cells, one a line: release, cell, kind (AND2x2), then the registers and ports it connects
patch_cells = None
if not readable(args.patch_cells):
    patch_cells = []
    for number, line in enumerate(open(args.patch_cells), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or function_of(words[2] + "_ASAP7_75t_L") is None:
            problems.append(f"{args.patch_cells}:{number}: not a release, cell, kind and registers")
            continue
        patch_cells.append({"release": words[0], "name": words[1], "kind": words[2], "registers": words[3:]})
    if not patch_cells:
        problems.append(f"{args.patch_cells} names no patch cell")

# Used spares, one row each
used = {}
if args.used:
    problem = readable(args.used)
    rows = [] if problem else list(csv.reader(open(args.used, newline="")))
    if problem:
        problems.append(problem)
    elif not rows or rows[0] != USED_HEADER:
        problems.append(f"{args.used} does not begin with the header {','.join(USED_HEADER)}")
    for row in filter(None, rows[1:]):
        if len(row) != len(USED_HEADER) or row[0] in used:
            problems.append(f"{args.used}: unreadable or repeated row {','.join(row)}")
        else:
            used[row[0]] = dict(zip(USED_HEADER, row))
    if not problem and not used:
        problems.append(f"{args.used} names no spare")
item("input", not problems, ", ".join(problems) if problems else
     f"{args.def_file}, patch cells {args.patch_cells}, {len(masters)} LEF cells"
     + (f", {counted(len(used), 'used spare')} listed" if args.used else ""))
os.makedirs(args.out, exist_ok=True)

# Spare and tie cells
spares = {}
groups = defaultdict(list)
wrong = []
if layout:
    units = layout["units"] or 1000
    for text in layout["unparsed"]:
        wrong.append(f"unparsed: {text[:200]}")
    for name, component in layout["components"].items():
        if not unescape(name).startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            wrong.append(f"{name}: name is not spare_<group>_<kind>_<index>")
            continue
        group, kind, _ = match.groups()
        master = component[0]
        site = centre(component, masters, units)
        kit = function_of(master)
        if site is None:
            wrong.append(f"{name} {master}: not placed or not in the LEF files")
            continue
        if kit is None:
            wrong.append(f"{name}: {master} is not a kit cell with a drive and flavour")
            continue
        function, drive, flavour = kit
        if kind == "tie" and function not in ("TIELO", "TIEHI"):
            wrong.append(f"{name}: tie cell is {master}")
        elif kind != "tie" and kind != function.lower():
            wrong.append(f"{name}: kind {kind} but master {master}")
        if flavour == "SL":
            wrong.append(f"{name}: {master} is SLVT")
        spares[name] = {"group": group, "kind": kind, "master": master, "function": function,
                        "drive": drive, "flavour": flavour, "site": site}
        groups[group].append(name)

    # The hand-off list holds the spares that are still free
    with open(os.path.join(args.out, "spare_list.csv"), "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["cell", "kind", "master", "group", "x_um", "y_um"])
        for name in sorted(set(spares) - set(used), key=lambda name: (spares[name]["group"], spares[name]["kind"], name)):
            spare = spares[name]
            table.writerow([name, spare["kind"], spare["master"], spare["group"],
                            f"{spare['site'][0]:.3f}", f"{spare['site'][1]:.3f}"])

logic = {name: spare for name, spare in spares.items() if spare["kind"] != "tie"}
ties = {name: spare for name, spare in spares.items() if spare["kind"] == "tie"}
unused = {name: spare for name, spare in logic.items() if name not in used}

# 1. Counts
by_kind = Counter(spare["kind"] for spare in logic.values())
by_flavour = Counter(spare["flavour"] for spare in logic.values())
kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items()))
flavours = ", ".join(f"{flavour} {by_flavour[flavour]}" for flavour in ("L", "R", "SL") if by_flavour[flavour])
if layout and not logic:
    wrong.append("no spare cell in the layout")
item("counts", layout is not None and not wrong, "not measured, no layout" if layout is None else
     f"{counted(len(logic), 'spare')} ({flavours or 'none'}), {counted(len(ties), 'tie cell')}, "
     f"{counted(len(groups), 'group')}, {len(spares)} cells added"
     + (f", {counted(len(wrong), 'problem')}" if wrong else ""),
     wrong[:40] + ([f"and {len(wrong) - 40} more"] if len(wrong) > 40 else []) + ([f"by kind: {kinds}"] if kinds else []))

# 2. Mix
mixes = {group: Counter((spares[name]["kind"], spares[name]["master"]) for name in names)
         for group, names in groups.items()}
if mixes:
    common, _ = Counter(tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)[0]
    common = Counter(dict(common))
    odd = sorted(group for group, mix in mixes.items() if mix != common)
    lines = []
    for group in odd:
        missing = " ".join(f"{kind} {master} {count}" for (kind, master), count in sorted((common - mixes[group]).items()))
        extra = " ".join(f"{kind} {master} {count}" for (kind, master), count in sorted((mixes[group] - common).items()))
        lines.append(f"{group} against the common mix: lacks {missing or 'nothing'}, extra {extra or 'nothing'}")
    lines += [f"{kind} {master}: {count}" for (kind, master), count in sorted(common.items())]
    item("mix", not odd, f"{counted(len(groups), 'group')}, {len(groups) - len(odd)} with the common mix of "
         f"{sum(common.values())} cells" + (f", differing: {' '.join(odd)}" if odd else ""), lines)
else:
    item("mix", False, "no spare group")

# 3. Groups
bounds = {}
centres = {}
extents = {}
lines = []
for group in sorted(groups):
    sites = [spares[name]["site"] for name in groups[group]]
    xs = [x for x, _ in sites]
    ys = [y for _, y in sites]
    extents[group] = max(xs) - min(xs) + max(ys) - min(ys)
    sums = [x + y for x, y in sites]
    differences = [x - y for x, y in sites]
    # The largest x-plus-y distance to any member follows from the extremes of x + y and x - y.
    bounds[group] = (min(sums), max(sums), min(differences), max(differences))
    centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
    lines.append(f"{group}: {len(sites)} cells, centre {sum(xs) / len(xs):.2f} {sum(ys) / len(ys):.2f}, "
                 f"box {min(xs):.2f} {min(ys):.2f} {max(xs):.2f} {max(ys):.2f}, extent {extents[group]:.2f} um")
if groups:
    largest = max(sorted(extents), key=lambda group: extents[group])
    item("groups", True, f"{counted(len(groups), 'group')}, largest extent {extents[largest]:.2f} um ({largest})", lines)
else:
    item("groups", False, "no spare group")

# 4. Ties
pin_net = {}
faults = []
nets = layout["nets"] if layout else {}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance in spares:
            if (instance, pin) in pin_net:
                faults.append(f"{instance} {pin} is on {pin_net[(instance, pin)]} and {net}")
            pin_net[(instance, pin)] = net
        elif unescape(instance).startswith("spare_"):
            faults.append(f"{net}: {instance} {pin} is not a spare cell of the layout")

fanout = {}
for name, tie in ties.items():
    outputs = masters[tie["master"]]["outputs"]
    tied = [pin_net[(name, pin)] for pin in outputs if (name, pin) in pin_net]
    if not tied:
        continue
    net = tied[0]
    if not net.startswith("spare_"):
        faults.append(f"{name} drives the functional net {net}")
    loads = [(instance, pin) for instance, pin in nets[net] if instance != name]
    fanout[name] = len(loads)
    for instance, pin in loads:
        spare = logic.get(instance)
        if instance == "PIN":
            faults.append(f"{net} reaches the port {pin}")
        elif not spare:
            faults.append(f"{net} reaches {instance} {pin}, which is not a spare input")
        elif pin not in masters[spare["master"]]["inputs"]:
            faults.append(f"{net} reaches {instance} {pin}, which is not an input")
    if len(loads) > TIE_FANOUT:
        faults.append(f"{name} drives {len(loads)} inputs on {net}, more than {TIE_FANOUT}")
idle_ties = sorted(set(ties) - set(fanout))

for net, connections in nets.items():
    drivers = [instance for instance, pin in connections
               if instance in ties and pin in masters[ties[instance]["master"]]["outputs"]]
    if (net.startswith("spare_") or drivers) and len(drivers) != 1:
        faults.append(f"{net} is driven by {len(drivers)} tie cells")
    if net.startswith("spare_"):
        others = [f"{instance} {pin}" for instance, pin in connections if instance not in spares]
        if others:
            faults.append(f"{net} holds functional pins: {' '.join(others[:6])}")

outputs_alone = 0
for name, spare in unused.items():
    cell = masters[spare["master"]]
    for pin in cell["inputs"]:
        net = pin_net.get((name, pin))
        if net is None:
            faults.append(f"{name} {pin} is not connected")
            continue
        if not net.startswith("spare_"):
            faults.append(f"{name} {pin} is on the functional net {net}")
            continue
        drivers = [instance for instance, _ in nets[net] if instance in ties]
        if len(drivers) != 1:
            continue
        tie = ties[drivers[0]]
        if tie["group"] != spare["group"]:
            faults.append(f"{name} {pin} is tied from {drivers[0]} of group {tie['group']}")
        if spare["function"] == "SDFH" and pin in FLOP_TIED_LOW and tie["function"] != "TIELO":
            faults.append(f"{name} {pin} is tied by {tie['master']}, not low")
    for pin in cell["outputs"]:
        net = pin_net.get((name, pin))
        if net is None:
            continue
        others = [f"{instance} {other}" for instance, other in nets[net] if instance != name]
        if others:
            faults.append(f"{name} {pin} drives {net}: {' '.join(others[:6])}")
        else:
            outputs_alone += 1

for (instance, pin), net in pin_net.items():
    master = spares[instance]["master"]
    if pin not in masters[master]["inputs"] + masters[master]["outputs"]:
        faults.append(f"{instance} {pin} is on {net} but is no signal pin of {master}")

widest = max(fanout.items(), key=lambda entry: entry[1]) if fanout else ("none", 0)
inputs = sum(len(masters[spare["master"]]["inputs"]) for spare in unused.values())
lines = faults[:40] + ([f"and {len(faults) - 40} more"] if len(faults) > 40 else [])
if idle_ties:
    lines.append(f"tie cells that drive nothing: {' '.join(idle_ties[:20])}")
if outputs_alone:
    lines.append(f"{outputs_alone} spare outputs on a net of their own")
item("ties", bool(unused) and not faults,
     f"{counted(inputs, 'spare input')} on {counted(len(fanout), 'tie net')}, largest fanout {widest[1]} "
     f"({widest[0]}, limit {TIE_FANOUT})" + (f", {counted(len(faults), 'fault')}" if faults else ""), lines)

# 5. Used spares
# A listed spare must be a spare of the layout as listed, and it must work as a functional cell: its
# output drives a load, and a flop has none of its inputs left on a tie net.
if args.used:
    missing = sorted(name for name in used if name not in spares)
    idle = []
    faults = [f"{name} matches no spare cell of the layout" for name in missing]
    for name in sorted(set(used) - set(missing)):
        spare = spares[name]
        listed = (used[name]["master"], used[name]["group"], used[name]["kind"])
        if listed != (spare["master"], spare["group"], spare["kind"]):
            faults.append(f"{name} is listed as {' '.join(listed)} but is {spare['master']} {spare['group']} {spare['kind']}")
        loads = [f"{instance} {pin}" for output in masters[spare["master"]]["outputs"]
                 for instance, pin in nets.get(pin_net.get((name, output)), []) if instance != name]
        if not loads:
            idle.append(name)
            faults.append(f"{name} drives nothing")
        if spare["function"] == "SDFH":
            faults += [f"{name} {pin} is still on the tie net {pin_net[(name, pin)]}" for pin in FLOP_TIED_LOW
                       if (name, pin) in pin_net and pin_net[(name, pin)].startswith("spare_")]
    taken = Counter(spares[name]["kind"] for name in used if name in spares)
    free = Counter(spare["kind"] for spare in unused.values())
    lines = faults[:40] + ([f"and {len(faults) - 40} more"] if len(faults) > 40 else [])
    lines += [f"{kind}: {taken[kind]} used, {free[kind]} unused" for kind in sorted(set(taken) | set(free))]
    for group in sorted(groups):
        in_use = Counter(spares[name]["kind"] for name in groups[group] if name in used)
        spare_count = sum(1 for name in groups[group] if name in unused)
        lines.append(f"{group}: {sum(in_use.values())} used"
                     + (f" ({', '.join(f'{kind} {count}' for kind, count in sorted(in_use.items()))})" if in_use else "")
                     + f", {spare_count} unused")
    groups_used = sum(1 for group in groups if any(name in used for name in groups[group]))
    notes = ([f"{counted(len(missing), 'listed name')} matching no spare"] if missing else []) \
        + ([f"{counted(len(idle), 'listed spare')} driving nothing"] if idle else []) \
        + ([f"{counted(len(faults), 'fault')} in all"] if faults else [])
    item("used", bool(used) and not faults,
         f"{sum(taken.values())} of {len(spares)} spare cells used in {counted(groups_used, 'group')} "
         f"({', '.join(f'{kind} {count}' for kind, count in sorted(taken.items())) or 'none'}), "
         f"{len(unused)} spares unused, " + (", ".join(notes) if notes else "each drives a load"), lines)

# 6. Coverage of the placed standard cells
cells = []
unknown = Counter()
unplaced = []
if cell_layout:
    for name, component in cell_layout["components"].items():
        master = component[0]
        if name in spares or unescape(name).startswith("spare_") or master.startswith(PHYSICAL_ONLY):
            continue
        if master not in masters:
            unknown[master] += 1
            continue
        if masters[master]["class"] != "CORE":
            continue
        site = centre(component, masters, cell_layout["units"] or 1000)
        if site is None:
            unplaced.append(name)
            continue
        cells.append((name, site))

# A cell's reach to a whole group is taken to the group's centre. The distance to the nearest group's
# farthest cell is given beside it.
farthest = {}
reach = {}
order = sorted(bounds.items())
centre_order = sorted(centres.items())
for name, (x, y) in cells:
    total = x + y
    difference = x - y
    farthest[name] = min(max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)
                         for _, (low_sum, high_sum, low_difference, high_difference) in order) if order else None
    reach[name] = min(abs(x - centre_x) + abs(y - centre_y) for _, (centre_x, centre_y) in centre_order) if order else None


def nearest_group(name, site):
    return min(centre_order, key=lambda entry: abs(site[0] - entry[1][0]) + abs(site[1] - entry[1][1]))[0]


# Zone cells that may stand beyond the zone's reach, each with its reason. Each must be a placed cell
# of a zone and stand beyond the zone's limit, or the list is stale and fails.
beyond_list = {}
listed_problems = []
if args.beyond:
    problem = readable(args.beyond)
    if problem:
        listed_problems.append(problem)
    else:
        rows = [line.rstrip("\n") for line in open(args.beyond)]
        if not rows or rows[0] != "instance,reason":
            listed_problems.append(f"{args.beyond} does not begin with the header instance,reason")
        for number, row in enumerate(rows[1:], 2):
            if not row.strip():
                continue
            name, _, reason = row.partition(",")
            if not name or not reason.strip():
                listed_problems.append(f"{args.beyond}:{number}: not an instance and a reason")
                continue
            beyond_list[name] = reason.strip()


def coverage(label, chosen, limit, exempt=None):
    exempt = exempt or {}
    trouble = [f"{count} cells of master {master} not in the LEF files" for master, count in unknown.items()]
    if unplaced:
        trouble.append(f"{len(unplaced)} standard cells not placed, such as {unplaced[0]}")
    if not chosen or not order or trouble:
        item(label, False, f"not measured: {counted(len(chosen), 'cell')}, {counted(len(order), 'group')}", trouble)
        return
    placed = dict(chosen)
    listed = []
    for name, reason in sorted(exempt.items()):
        if name not in placed:
            continue
        if reach[name] <= limit:
            trouble.append(f"{name} is listed as beyond the reach, but stands {reach[name]:.2f} um from a group's "
                           f"centre (limit {limit:g})")
        listed.append(f"{name} at {placed[name][0]:.2f} {placed[name][1]:.2f}: {reach[name]:.2f} um, listed: {reason}")
    if trouble:
        item(label, False, "listed cells within the limit", trouble)
        return
    chosen = [cell for cell in chosen if cell[0] not in exempt]
    ranked = sorted(chosen, key=lambda cell: -reach[cell[0]])
    beyond = sum(1 for name, _ in chosen if reach[name] > limit)
    lines = list(listed)
    for name, site in ranked[:10]:
        lines.append(f"{name} at {site[0]:.2f} {site[1]:.2f}: {reach[name]:.2f} um to the centre of "
                     f"{nearest_group(name, site)}")
    name, site = ranked[0]
    widest = max(farthest[cell] for cell, _ in chosen)
    item(label, beyond == 0,
         f"worst {reach[name]:.2f} um to a group's centre (limit {limit:g}) over {counted(len(chosen), 'cell')}, at {name} "
         f"{site[0]:.2f} {site[1]:.2f}" + (f", {counted(beyond, 'cell')} beyond the limit" if beyond else "")
         + f"; {widest:.2f} um to the nearest group's farthest cell"
         + (f"; {counted(len(listed), 'listed cell')} left out" if listed else ""), lines)


zone_cells = [cell for cell in cells if unescape(cell[0]).split(".")[0] in args.zone]
for name in beyond_list:
    if name not in dict(zone_cells):
        listed_problems.append(f"{args.beyond} lists {name}, which is no placed cell of the zones")
if args.beyond:
    item("listed", not listed_problems, ", ".join(listed_problems) if listed_problems else
         f"{counted(len(beyond_list), 'cell')} that may stand beyond the reach, from {args.beyond}")
coverage("coverage", cells, args.reach)
coverage("zones", zone_cells, args.zone_limit, beyond_list)

# 7. Sizing: the released patches mapped one to one onto distinct unused spares
# Each patch cell stands at the median, along x and along y, of the places of the registers and ports
# that it connects, which keep their RTL names from layout to layout.
trouble = []
candidates = dict(unused)
edited = ""
if args.drop_kind:
    dropped = [name for name, spare in candidates.items() if spare["kind"] == args.drop_kind]
    for name in dropped:
        del candidates[name]
    edited = f", spare list edited: {counted(len(dropped), args.drop_kind + ' spare')} dropped"
    if not dropped:
        edited = f", spare list edited: the edit changes nothing, no {args.drop_kind} spare"
        trouble.append(f"the edit changes nothing: no spare of kind {args.drop_kind}")
if not patch_cells:
    trouble.append(f"no patch cells in {args.patch_cells}")

patched = []
if patch_cells and layout:
    units = layout["units"] or 1000
    places = {}
    for name, component in layout["components"].items():
        name = unescape(name)
        if name.startswith("spare_"):
            continue
        register = "$" in name or component[0].startswith("ICG") or masters.get(component[0], {}).get("class") == "BLOCK"
        if register:
            places[name.split("$")[0]] = centre(component, masters, units)
    for name, (x, y) in layout["pins"].items():
        places.setdefault(unescape(name), (x / units, y / units))
    for cell in patch_cells:
        missing = [register for register in cell["registers"] if places.get(register) is None]
        if missing:
            trouble.append(f"{cell['release']} {cell['name']}: {' '.join(missing[:4])} not placed in {args.def_file}")
            continue
        sites = [places[register] for register in cell["registers"]]
        function, drive, _ = function_of(cell["kind"] + "_ASAP7_75t_L")
        patched.append({"name": f"{cell['release']} {cell['name']}", "function": function, "drive": drive,
                        "site": (statistics.median(x for x, _ in sites), statistics.median(y for _, y in sites))})

spare_names = sorted(candidates)
edges = []
for cell in patched:
    options = []
    for index, name in enumerate(spare_names):
        spare = candidates[name]
        if spare["function"] != cell["function"] or spare["drive"] < cell["drive"]:
            continue
        distance = abs(spare["site"][0] - cell["site"][0]) + abs(spare["site"][1] - cell["site"][1])
        if distance <= args.sizing_reach + 1e-9:
            options.append((distance, index))
    edges.append(sorted(options))


def matching(limit):
    owner = {}

    def augment(left, seen):
        for distance, right in edges[left]:
            if distance > limit:
                break
            if right in seen:
                continue
            seen.add(right)
            if right not in owner or augment(owner[right], seen):
                owner[right] = left
                return True
        return False

    for left in range(len(edges)):
        augment(left, set())
    return owner


# Bottleneck: the smallest distance at which a matching still reaches the maximum size
distances = sorted({distance for options in edges for distance, _ in options})
best = matching(args.sizing_reach + 1e-9)
size = len(best)
low, high = 0, len(distances) - 1
while size and low < high:
    middle = (low + high) // 2
    if len(matching(distances[middle])) == size:
        high = middle
    else:
        low = middle + 1
if size:
    best = matching(distances[low])
assigned = {left: right for right, left in best.items()}
reached = {left: dict((index, distance) for distance, index in edges[left])[right] for left, right in assigned.items()}
worst = max(reached.values(), default=None)

missing = []
matched = []
for left, cell in enumerate(patched):
    x, y = cell["site"]
    label = f"{cell['name']} {cell['function']} x{show_drive(cell['drive'])} at {x:.2f} {y:.2f}"
    if left in assigned:
        right = assigned[left]
        name = spare_names[right]
        matched.append(f"{label} -> {name} {candidates[name]['master']} {reached[left]:.2f} um")
        continue
    fitting = [(abs(spare["site"][0] - cell["site"][0]) + abs(spare["site"][1] - cell["site"][1]), name)
               for name, spare in candidates.items()
               if spare["function"] == cell["function"] and spare["drive"] >= cell["drive"]]
    if fitting:
        distance, name = min(fitting)
        taken = spare_names.index(name) in best
        missing.append(f"{label} unmatched, nearest {cell['function']} spare {name} at {distance:.2f} um"
                       + (", matched to another patch cell" if taken else ""))
    else:
        missing.append(f"{label} unmatched, {cell['function']} spare of this drive or larger: none in the design")
lines = trouble + missing + matched
unmatched = [cell for left, cell in enumerate(patched) if left not in assigned]
functions = Counter(cell["function"] for cell in unmatched)
item("sizing", not trouble and not unmatched and len(patched) == len(patch_cells or []) > 0,
     f"{len(assigned)} of {len(patch_cells or [])} patch cells matched within {args.sizing_reach:g} um, worst "
     + (f"{worst:.2f} um" if worst is not None else "none")
     + (f", unmatched {' '.join(f'{function} {count}' for function, count in sorted(functions.items()))}"
        if unmatched else "") + edited, lines)

# Summary
failed = [name for name, passed, _ in results if not passed]
summary = "spare_report: PASS" if not failed else f"spare_report: FAIL: {', '.join(failed)}"
with open(os.path.join(args.out, "spare_report.txt"), "w") as out:
    out.write(f"spare report of {args.def_file}\n")
    out.write("\n".join(details) + "\n\n" + summary + "\n")
print(f"{summary} ({time.time() - started:.0f} s, {os.path.join(args.out, 'spare_report.txt')})")
sys.exit(1 if failed else 0)
