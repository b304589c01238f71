#!/usr/bin/env python3
"""Check of the hand-off views against the routed block at both corners."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import edited_copies

# Pin edges of the floorplan
# Pins along a horizontal edge stand on M5, along a vertical one on M4, each centred on a track of its
# layer. Pins on the notch's edges stand back from it by at most the router's wide-metal spacing.
PIN_EDGES = [
    (r"s_axis_", "west"),
    (r"sample_(i0|q0)\[|sample_valid$|sample_sf_start$", "notch south"),
    (r"sample_(i1|q1)\[", "notch west"),
    (r"s_axil_|clk_core$|clk_axi$|rst_core_n$|rst_axi_n$|scan_", "south"),
]
EDGE_LAYERS = {"south": "M5", "notch south": "M5", "west": "M4", "notch west": "M4"}
NOTCH_SETBACK = 0.08
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UPPER_LAYERS = ["M8", "M9", "Pad"]

# Port groups, their clocks and the specification's budgets in ps (input or output delay from the
# mean clock arrival at the port registers, 0 as the minimum)
GROUPS = [
    ("stream in", "input", "clk_core", 300.0,
     r"s_axis_tdata\[\d+\]$|s_axis_tvalid$|s_axis_tlast$"),
    ("AXI4-Lite in", "input", "clk_axi", 815.0,
     r"s_axil_(awaddr|wdata|wstrb|araddr)\[\d+\]$|s_axil_(awvalid|wvalid|bready|arvalid|rready)$"),
    ("s_axis_tready", "output", "clk_core", 300.0, r"s_axis_tready$"),
    ("samples", "output", "clk_core", 260.0, r"sample_(i0|q0|i1|q1)\[\d+\]$|sample_valid$|sample_sf_start$"),
    ("AXI4-Lite out", "output", "clk_axi", 815.0,
     r"s_axil_(bresp|rdata|rresp)\[\d+\]$|s_axil_(awready|wready|bvalid|arready|rvalid)$"),
]

# Periods of the grade that the views are written at, from its limits (--limits)
PERIODS = {}

# The model's clock-to-output arcs are cell delays without the block's 5% OCV, which the chip's timing
# run applies to them as to any cell, so they are compared and bounded with it. Its setup and hold
# arcs already hold that derate, and the chip's run does not derate checks.
OCV = 0.05
SETUP_UNCERTAINTY = 25.0
HOLD_UNCERTAINTY = 8.0

# Each reset is bounded to its synchronizer's first stage within one clk_core period, counted without
# clock latency. Its arc in the model is that delay with the setup time, against the clock of its
# synchronizer, and it has no hold arc.
RESETS = {"rst_core_n": "clk_core", "rst_axi_n": "clk_axi"}
RESET_BOUND = None
CLOCKS = ["clk_core", "clk_axi"]
SCAN_PORTS = r"scan_"

# Each clock pin carries the period that the block was signed off at and the pulse widths that its
# clock sinks need at the port, which come from the same timer and inputs as the flat run, so they
# agree to within their rounding. No period or pulse width group may stand beside them, because
# OpenSTA takes a minimum_period group ahead of the min_period attribute.
CLOCK_LIMITS = ["min_period", "min_pulse_width_high", "min_pulse_width_low"]
LIMIT_GROUPS = {"minimum_period", "min_pulse_width"}

# The limits give each period in ns to four places, and the SDC's clk_axi is twice clk_core's period as
# the SDC rounds it, so a clock pin's min_period may stand up to 0.1 ps off the limits' figure.
PERIOD_TOLERANCE = 0.11
PULSE_TOLERANCE = 0.02

CORNERS = [("SS", "slow", "ss"), ("FF", "fast", "ff")]

failures = []


def report(area, text, good=True):
    print(f"{area} {text}: {'pass' if good else 'FAIL'}")
    if not good:
        failures.append(f"{area} {text}")


def close(a, b):
    return abs(a - b) < 0.0015


def inside(rect, box):
    return rect[0] >= box[0] - 1e-6 and rect[1] >= box[1] - 1e-6 and rect[2] <= box[2] + 1e-6 and rect[3] <= box[3] + 1e-6


def polygon_contains(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def cells(rects, polygon=None):
    """Centres of the grid cells that the rectangles' and the polygon's edges cut the plane into."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])} | {p[0] for p in polygon or []})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])} | {p[1] for p in polygon or []})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            yield (x1 + x2) / 2, (y1 + y2) / 2, (x2 - x1) * (y2 - y1)


def in_rects(rects, x, y):
    return any(r[0] < x < r[2] and r[1] < y < r[3] for r in rects)


def essential(rects):
    """The rectangles that no other one contains."""
    kept = []
    for index, rect in enumerate(rects):
        if not any(inside(rect, other) and (rect != other or later < index)
                   for later, other in enumerate(rects) if later != index):
            kept.append(rect)
    return kept


# Layout: die outline, tracks, pins and the supply's shapes in the final DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    points = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M).group(1)
    polygon = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
    if len(polygon) == 2:
        (x1, y1), (x2, y2) = polygon
        polygon = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), set()).add((int(start), int(count), int(step)))

    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or not place or place.group(3) != "N" or entry.count("+ PORT") > 1:
            raise SystemExit(f"check_views: FAIL, DEF pin entry not understood: {entry.strip()[:80]}")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, ((x + int(a)) / units, (y + int(b)) / units, (x + int(c)) / units, (y + int(d)) / units))
                  for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name.group(1).replace("\\", "")] = (direction, use.group(1) if use else "SIGNAL", shapes)

    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S).group(1)
    for name, body in re.findall(r"^\s+- (\S+) (.*?);\n", section, re.M):
        shapes = {}
        for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes.setdefault(layer, []).append((int(a), int(b), int(c), int(d)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) \S+ (\S+) .*\+ CUTSPACING (\d+) (\d+) "
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)", body)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                shapes.setdefault(layer, []).append((-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey))
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
                raise SystemExit(f"check_views: FAIL, via {name} has an offset that this check does not read")
        if not shapes:
            raise SystemExit(f"check_views: FAIL, via {name} not understood")
        vias[name] = shapes

    # Supply shapes above M7: straps with their width, flush at their ends, and vias
    supply = {}
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    wire = r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) (.*)"
    for layer, width, x1, y1, rest in re.findall(wire, section):
        if layer not in UPPER_LAYERS:
            continue
        width = int(width)
        ends = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
        if len(ends) > 1:
            raise SystemExit(f"check_views: FAIL, supply wire on {layer} with more than two points")
        end = re.match(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
        if end:
            x2 = int(x1) if end.group(1) == "*" else int(end.group(1))
            y2 = int(y1) if end.group(2) == "*" else int(end.group(2))
            x1, y1 = int(x1), int(y1)
            if x1 == x2:
                rect = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
            elif y1 == y2:
                rect = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
            else:
                raise SystemExit(f"check_views: FAIL, diagonal supply wire on {layer}")
            supply.setdefault(layer, []).append(tuple(v / units for v in rect))
            continue
        via = re.match(r"(\S+)", rest)
        if not via or via.group(1) not in vias:
            raise SystemExit(f"check_views: FAIL, supply wire on {layer} not understood: {rest[:60]}")
        for via_layer, boxes in vias[via.group(1)].items():
            if via_layer in UPPER_LAYERS:
                for a, b, c, d in boxes:
                    supply.setdefault(via_layer, []).append(((int(x1) + a) / units, (int(y1) + b) / units,
                                                             (int(x1) + c) / units, (int(y1) + d) / units))

    if re.search(r"(RECT|POLYGON) (M8|M9|Pad) ", section):
        raise SystemExit("check_views: FAIL, supply shapes above M7 that this check does not read")

    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    signal_upper = sorted(set(re.findall(r"(?:ROUTED|NEW) (M8|M9|Pad) ", section)))
    return {"polygon": polygon, "tracks": tracks, "pins": pins, "supply": supply, "signal_upper": signal_upper}


# Abstract
def read_lef(path):
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
    macro = {"pins": {}, "obs": {}}
    at = 0

    def shapes(stop):
        nonlocal at
        found = {}
        layer = None
        while tokens[at] != stop:
            word = tokens[at]
            if word == "LAYER":
                layer = tokens[at + 1]
                at = tokens.index(";", at) + 1
            elif word == "RECT":
                found.setdefault(layer, []).append(tuple(float(v) for v in tokens[at + 1:at + 5]))
                if tokens[at + 5] != ";":
                    raise SystemExit(f"check_views: FAIL, LEF rectangle not understood near token {at}")
                at += 6
            else:
                raise SystemExit(f"check_views: FAIL, LEF statement {word} not understood in a shape list")
        at += 1
        return found

    while at < len(tokens):
        word = tokens[at]
        if word == "MACRO":
            macro["name"] = tokens[at + 1]
            at += 2
        elif word == "SIZE":
            macro["size"] = (float(tokens[at + 1]), float(tokens[at + 3]))
            at += 5
        elif word in ("FOREIGN", "ORIGIN"):
            macro[word.lower()] = [v for v in tokens[at + 1:tokens.index(";", at)] if v not in ("(", ")")]
            at = tokens.index(";", at) + 1
        elif word == "PIN":
            name = tokens[at + 1]
            at += 2
            pin = {"shapes": {}}
            while not (tokens[at] == "END" and tokens[at + 1] == name):
                if tokens[at] == "PORT":
                    at += 1
                    for layer, rects in shapes("END").items():
                        pin["shapes"].setdefault(layer, []).extend(rects)
                elif tokens[at] in ("DIRECTION", "USE", "SHAPE"):
                    pin[tokens[at].lower()] = tokens[at + 1]
                    at = tokens.index(";", at) + 1
                else:
                    at = tokens.index(";", at) + 1
            at += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            at += 1
            macro["obs"] = shapes("END")
        else:
            at += 1
    return macro


def on_tracks(tracks, centre):
    value = round(centre * 1000)
    return any((value - start) % step == 0 and 0 <= (value - start) // step < count for start, count, step in tracks)


def check_lef(lef, layout):
    polygon = layout["polygon"]
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    die = (min(xs), min(ys), max(xs), max(ys))
    inner = [p for p in polygon if die[0] < p[0] < die[2] and die[1] < p[1] < die[3]]
    northeast = len(inner) == 1 and (inner[0][0], die[3]) in polygon and (die[2], inner[0][1]) in polygon
    report("lef", "die outline with one notch at the northeast corner", northeast and len(polygon) == 6)
    if not northeast:
        return
    notch_x, notch_y = inner[0]

    size = lef.get("size")
    report("lef", f"size {size[0]:.3f} x {size[1]:.3f} um against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
           if size else "size missing", bool(size) and close(size[0], die[2] - die[0]) and close(size[1], die[3] - die[1])
           and die[0] == 0 and die[1] == 0 and lef.get("origin", ["0", "0"]) == ["0", "0"])

    # Nothing of the abstract in the notch, on any layer
    shapes = [(layer, rect) for layer, rects in lef["obs"].items() for rect in rects]
    shapes += [(layer, rect) for pin in lef["pins"].values() for layer, rects in pin["shapes"].items() for rect in rects]
    outside = [(layer, rect) for layer, rect in shapes
               if any(not polygon_contains(polygon, x, y) for x, y, _ in cells([rect], polygon) if inside((x, y, x, y), rect))]
    report("lef", f"notch {die[2] - notch_x:.3f} x {die[3] - notch_y:.3f} um free, {len(outside)} shapes outside the outline",
           not outside)

    # Signal pins: the same as the layout's, each on its edge, layer and track
    def_signals = {name for name, (_, use, _) in layout["pins"].items() if use == "SIGNAL"}
    lef_signals = {name for name, pin in lef["pins"].items() if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")}
    report("lef", f"{len(lef_signals)} signal pins against {len(def_signals)} in the layout", lef_signals == def_signals)
    wrong = []
    for name in sorted(lef_signals & def_signals):
        pin = lef["pins"][name]
        direction, _, def_shapes = layout["pins"][name]
        lef_shapes = sorted((layer, rect) for layer, rects in pin["shapes"].items() for rect in rects)
        if len(lef_shapes) != 1 or len(def_shapes) != 1:
            wrong.append(f"{name}: {len(lef_shapes)} shapes")
            continue
        layer, rect = lef_shapes[0]
        if layer != def_shapes[0][0] or not all(close(a, b) for a, b in zip(rect, def_shapes[0][1])):
            wrong.append(f"{name}: {layer} {rect} differs from the layout's {def_shapes[0][0]} {def_shapes[0][1]}")
        if pin.get("direction") != direction:
            wrong.append(f"{name}: direction {pin.get('direction')} against {direction}")
        edge = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if edge is None:
            wrong.append(f"{name}: no edge in the floorplan")
            continue
        x1, y1, x2, y2 = rect
        if edge == "south":
            placed = close(y1, die[1]) and die[0] <= x1 and x2 <= die[2]
        elif edge == "west":
            placed = close(x1, die[0]) and die[1] <= y1 and y2 <= die[3]
        elif edge == "notch south":
            placed = -1e-6 <= notch_y - y2 <= NOTCH_SETBACK + 1e-6 and notch_x <= x1 and x2 <= die[2]
        else:
            placed = -1e-6 <= notch_x - x2 <= NOTCH_SETBACK + 1e-6 and notch_y <= y1 and y2 <= die[3]
        horizontal = edge in ("south", "notch south")
        axis, centre = ("X", (x1 + x2) / 2) if horizontal else ("Y", (y1 + y2) / 2)
        if not placed:
            wrong.append(f"{name}: {layer} {rect} is not on the {edge} edge")
        elif layer != EDGE_LAYERS[edge]:
            wrong.append(f"{name}: on {layer}, the {edge} edge takes {EDGE_LAYERS[edge]}")
        elif not on_tracks(layout["tracks"].get((layer, axis), set()), centre):
            wrong.append(f"{name}: centre {centre:.3f} is off the {layer} tracks")
    for line in wrong[:10]:
        print(f"lef pin {line}")
    misplaced = {line.split(":")[0] for line in wrong}
    report("lef", f"{len(lef_signals & def_signals) - len(misplaced)} of {len(def_signals)} signal pins where the layout has them, "
           f"on their edge, layer and track", not wrong and bool(def_signals))

    # Obstructions over the whole outline on M1 to M7
    for layer in BLOCKED_LAYERS:
        rects = lef["obs"].get(layer, [])
        open_area = sum(area for x, y, area in cells(rects, polygon) if polygon_contains(polygon, x, y) and not in_rects(rects, x, y))
        report("lef", f"obstruction on {layer} covers the outline, {open_area:.3f} um2 open", bool(rects) and open_area < 1e-6)

    # Above M7, only the block's own supply: straps and vias in the layout, pins on M9
    if layout["signal_upper"]:
        report("lef", f"signal wires on {' '.join(layout['signal_upper'])} in the layout, which the abstract does not show", False)
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    report("lef", f"supply pins {' '.join(sorted(supply_pins))}", sorted(supply_pins) == ["VDD", "VSS"]
           and all(set(pin["shapes"]) == {SUPPLY_LAYER} for pin in supply_pins.values()))
    for layer in UPPER_LAYERS:
        ours = lef["obs"].get(layer, []) + [rect for pin in lef["pins"].values() for rect in pin["shapes"].get(layer, [])]
        theirs = essential(layout["supply"].get(layer, []))
        extra = sum(area for x, y, area in cells(ours + theirs) if in_rects(ours, x, y) and not in_rects(theirs, x, y))
        missing = sum(area for x, y, area in cells(ours + theirs) if in_rects(theirs, x, y) and not in_rects(ours, x, y))
        report("lef", f"{layer}: {len(ours)} shapes against {len(theirs)} supply shapes in the layout, "
               f"{extra:.3f} um2 more and {missing:.3f} um2 less", extra < 1e-6 and missing < 1e-6)


# Timing models
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, at):
    """One group from the token after its opening brace; returns it and the token after its closing brace."""
    group = {"attrs": {}, "complex": {}, "groups": []}
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            group["attrs"][name] = tokens[at + 2].strip('"')
            at += 3
            if tokens[at] == ";":
                at += 1
        elif tokens[at + 1] == "(":
            close_at = tokens.index(")", at)
            if {":", ";", "(", "{", "}"} & set(tokens[at + 2:close_at]):
                raise SystemExit(f"check_views: FAIL, Liberty statement {name} not understood")
            args = [t.strip('"') for t in tokens[at + 2:close_at] if t != ","]
            at = close_at + 1
            if tokens[at] == "{":
                child, at = parse_group(tokens, at + 1)
                child["type"], child["args"] = name, args
                group["groups"].append(child)
            else:
                group["complex"][name] = args
                if tokens[at] == ";":
                    at += 1
        else:
            raise SystemExit(f"check_views: FAIL, Liberty statement {name} {tokens[at + 1]} not understood")
    return group, at + 1


def read_liberty(path):
    tokens = tokens_of(open(path).read())
    if tokens[0] != "library" or tokens[4] != "{":
        raise SystemExit(f"check_views: FAIL, {path} does not begin with a library group")
    library, _ = parse_group(tokens, 5)
    library["name"] = tokens[2].strip('"')
    return library


def numbers(args):
    return [[float(v) for v in row.split(",")] for row in args]


def lookup(table, templates, point):
    """Interpolated value of a table at the point {variable: value}."""
    template = templates.get(table["args"][0]) if table["args"] else None
    values = numbers(table["complex"]["values"])
    if table["args"] == ["scalar"]:
        return values[0][0]
    if template is None:
        raise SystemExit(f"check_views: FAIL, table template {table['args']} missing")
    axes = []
    for index in (1, 2):
        variable = template["attrs"].get(f"variable_{index}")
        if variable is None:
            continue
        indices = table["complex"].get(f"index_{index}", template["complex"].get(f"index_{index}"))
        if variable not in point or indices is None:
            raise SystemExit(f"check_views: FAIL, no value for {variable} in a table")
        axes.append((numbers(indices)[0], point[variable]))

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        low = max(0, min(len(axis) - 2, sum(1 for v in axis if v <= value) - 1))
        share = (value - axis[low]) / (axis[low + 1] - axis[low])
        return [(low, 1 - share), (low + 1, share)]

    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [r[0] for r in values]
        return sum(w * row[i] for i, w in weights(*axes[0]))
    return sum(w1 * w2 * values[i][j] for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def liberty_pins(library):
    cell = next((g for g in library["groups"] if g["type"] == "cell"), None)
    if cell is None:
        raise SystemExit("check_views: FAIL, no cell in the Liberty file")
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["args"][0]] = group
        elif group["type"] == "bus":
            for pin in group["groups"]:
                if pin["type"] == "pin":
                    pins[pin["args"][0]] = pin
    return cell, pins


def arc_values(pin, templates, kind, clock, load, transition):
    """Worst figure of a pin's arcs of one kind to one clock for one transition of the port, at zero slews
    and the port's load."""
    found = []
    for timing in (g for g in pin["groups"] if g["type"] == "timing"):
        if timing["attrs"].get("related_pin") != clock:
            continue
        timing_type = timing["attrs"].get("timing_type")
        early = "sdf_cond" in timing["attrs"]
        if kind in ("setup", "hold") and timing_type == f"{kind}_rising":
            tables = [t for t in timing["groups"] if t["type"] == f"{transition}_constraint"]
        elif kind in ("max", "min") and timing_type == "rising_edge" and early == (kind == "min"):
            tables = [t for t in timing["groups"] if t["type"] == f"cell_{transition}"]
        else:
            continue
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        found += [lookup(table, templates, point) for table in tables]
    if not found:
        return None
    return min(found) if kind == "min" else max(found)


def read_pulse_widths(path):
    """Widest pulse that any clock sink needs at the port, by clock and sense: the ideal pulse less the
    sink's slack, from the timer's verbose pulse width report."""
    widest = {}
    for block in re.split(r"^Pin: ", open(path).read(), flags=re.M)[1:]:
        sink = block.split("\n")[0].strip()
        edges = re.findall(r"^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)$", block, re.M)
        sense = re.search(r"required pulse width \((high|low)\)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if len(edges) != 2 or edges[0][1] != edges[1][1] or not sense or not slack:
            raise SystemExit(f"check_views: FAIL, pulse width check at {sink} not understood")
        clock = edges[0][1]
        width = float(edges[1][0]) - float(edges[0][0]) - float(slack.group(1))
        key = (clock, sense.group(1))
        if key not in widest or width > widest[key][0]:
            widest[key] = (width, sink)
    return widest


def run_flat(corner, kit, views, out):
    """Flat timing of the routed block at one corner, with the views' constraints and parasitics, and the
    pulse width checks of every clock sink."""
    prefix = os.path.join(out, f"flat_{kit}")
    with open(prefix + ".tcl", "w") as script:
        script.write(f"source scripts/port_timing.tcl\n"
                     f"report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 3 > {prefix}.pulse\n"
                     f"puts \"pulse_width: {corner} done\"\n")
    command = ["env"] + shlex.split(os.environ["TIMER"]) + [prefix + ".tcl"]
    env = dict(os.environ, FLOW_CORNER=corner, TIMING_SDC=os.path.join(views, "work", "balsas_mod.func.sdc"),
               TIMING_SPEF=os.path.join(views, f"balsas_mod_{kit}.spef"), TIMING_OUT=prefix)
    with open(prefix + ".log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env).returncode
    text = open(prefix + ".log").read()
    if status or f"port_timing: {corner} done" not in text or f"pulse_width: {corner} done" not in text:
        raise SystemExit(f"check_views: FAIL, flat timing at {corner} did not finish (exit {status}, {prefix}.log)")
    flat = {"input": {}, "output": {}, "reference": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["input"]:
            flat["input"].setdefault(words[2], {})[(words[3], words[4], words[5])] = float(words[6])
        elif words[:1] == ["output"]:
            if words[4] != "rise":
                raise SystemExit(f"check_views: FAIL, {words[2]} is launched on a falling {words[3]} edge")
            flat["output"].setdefault(words[2], {})[(words[3], words[5])] = (float(words[6]), float(words[7]))
        elif words[:1] == ["reference"]:
            flat["reference"].setdefault((words[3], words[4]), set()).add(float(words[5]))
    loads = {}
    sdc = open(prefix + ".sdc").read()
    for value, ports in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", sdc, re.M):
        for port in ports.split():
            loads[port] = float(value)
    flat["loads"] = loads
    flat["pulse"] = read_pulse_widths(prefix + ".pulse")
    return flat


def check_liberty(path, label, corner, kit, layout, views, out, rows):
    library = read_liberty(path)
    templates = {g["args"][0]: g for g in library["groups"] if g["type"] == "lu_table_template"}
    units = (library["attrs"].get("time_unit"), library["complex"].get("capacitive_load_unit"))
    report("liberty", f"{label} library {library['name']}, {units[0]} and {','.join(units[1] or [])}",
           library["name"] == f"balsas_mod_{kit}" and units == ("1ps", ["1", "fF"]))
    cell, pins = liberty_pins(library)
    signals = {name for name, (_, use, _) in layout["pins"].items() if use == "SIGNAL"}
    turned = [name for name in signals & set(pins)
              if pins[name]["attrs"].get("direction") != layout["pins"][name][0].lower()]
    report("liberty", f"{label} {len(pins)} pins against {len(signals)} in the layout, {len(turned)} of another direction",
           set(pins) == signals and not turned)

    # Clock pins
    clock_pins = sorted(name for name, pin in pins.items() if pin["attrs"].get("clock") == "true")
    trees = all({"min_clock_tree_path", "max_clock_tree_path"} <= {t["attrs"].get("timing_type") for t in pins[clock]["groups"]}
                for clock in CLOCKS if clock in pins)
    report("liberty", f"{label} clock pins {' '.join(clock_pins)}, with their tree delays",
           clock_pins == sorted(CLOCKS) and trees)

    flat = run_flat(corner, kit, views, out)

    # Clock pin limits
    for clock in CLOCKS:
        pin = pins.get(clock, {"attrs": {}, "groups": []})
        missing = [name for name in CLOCK_LIMITS if name not in pin["attrs"]]
        groups = sorted({t["attrs"].get("timing_type") for t in pin["groups"] if t["type"] == "timing"} & LIMIT_GROUPS)
        if missing or groups:
            report("liberty", f"{label} {clock}: {' '.join(missing) or 'no limit'} missing, "
                   f"{' '.join(groups) or 'no'} groups beside the limits", False)
            continue
        period = PERIODS[clock]
        value = float(pin["attrs"]["min_period"])
        report("liberty", f"{label} {clock} min_period {value:.2f} ps against the period {period:g} ps",
               abs(value - period) <= PERIOD_TOLERANCE)
        for sense in ("high", "low"):
            value = float(pin["attrs"][f"min_pulse_width_{sense}"])
            figure, sink = flat["pulse"].get((clock, sense), (None, "no sink"))
            report("liberty", f"{label} {clock} min_pulse_width_{sense} {value:.2f} ps, between 0 and {period / 2:g} ps, "
                   f"flat {'none' if figure is None else f'{figure:.2f}'} ps at {sink}",
                   figure is not None and 0 < value < period / 2 and abs(value - figure) <= PULSE_TOLERANCE)

    ports = {"input": [], "output": []}
    for name, (direction, use, _) in layout["pins"].items():
        if use != "SIGNAL" or name in CLOCKS or name in RESETS or re.match(SCAN_PORTS, name):
            continue
        group = next((g for g in GROUPS if re.match(g[4], name)), None)
        if group is None or group[1] != direction.lower():
            report("liberty", f"port {name} ({direction}) belongs to no port group", False)
            continue
        ports[group[1]].append((group[0], name))
    through = sorted(name for name, figures in flat["input"].items() if any(key[0] == "through" for key in figures))
    if through:
        report("liberty", f"{label} paths from inputs straight to outputs, which this check does not compare: "
               f"{' '.join(through)}", False)

    def reference(clock, delay):
        found = flat["reference"].get((clock, delay), set())
        if len(found) != 1:
            report("liberty", f"{label} {clock} reference arrival ({delay}) found {len(found)} times", False)
            return None
        return next(iter(found))

    for name, direction, clock, budget, _ in GROUPS:
        members = [port for group, port in ports[direction] if group == name]
        period = PERIODS[clock]
        early, late = reference(clock, "max"), reference(clock, "min")
        if not members or early is None or late is None:
            report("liberty", f"{label} {name}: no ports or no reference arrival", False)
            continue
        # Bounds on the arcs, with T the period, u the uncertainty, D the budget and L the clock's arrival
        # at the register that the budgets count from. An input arrives D after L, so setup needs
        # arc <= T - u - D - L and hold arc <= L - u. An output is captured D before the next L, so the
        # late clock to output must be <= T - u - D + L and the early one >= L + u. As in the timer, L is
        # the late arrival for an input's setup and an output's hold, and the early one otherwise.
        if direction == "input":
            checks = [("setup", period - SETUP_UNCERTAINTY - budget - late, "max"),
                      ("hold", early - HOLD_UNCERTAINTY, "max")]
        else:
            checks = [("max", period - SETUP_UNCERTAINTY - budget + early, "max"),
                      ("min", late + HOLD_UNCERTAINTY, "min")]
        for kind, bound, worst in checks:
            pairs, missing, unused = [], [], []
            for port in members:
                load = flat["loads"].get(port) if direction == "output" else 0.0
                if load is None:
                    missing.append(f"{port} (no load)")
                    continue
                for transition in ("rise", "fall"):
                    value = arc_values(pins[port], templates, kind, clock, load, transition) if port in pins else None
                    if direction == "input":
                        figure = flat["input"].get(port, {}).get((kind, clock, transition))
                    else:
                        figure = flat["output"].get(port, {}).get((clock, transition))
                        figure = None if figure is None else figure[0 if kind == "min" else 1]
                    if value is None and figure is None and port in pins:
                        unused.append(port)
                    elif value is None or figure is None:
                        missing.append(f"{port} ({transition})")
                    else:
                        pairs.append((f"{port} ({transition})", value, figure))
            unused = sorted(set(unused), key=unused.index)
            if unused:
                print(f"liberty {label} {name} {kind}: no arc and no flat path from {' '.join(unused)}, which drive nothing")
            if missing or not pairs:
                report("liberty", f"{label} {name} {kind}: no Liberty arc or flat path for {' '.join(missing[:6])}", False)
                continue
            rows.append((label, name, kind, pairs, bound, worst))

    # Resets
    for reset, clock in RESETS.items():
        pin = pins.get(reset)
        found = [(f"{reset} ({transition})", arc_values(pin, templates, "setup", clock, 0.0, transition) if pin else None,
                  flat["input"].get(reset, {}).get(("bound", clock, transition))) for transition in ("rise", "fall")]
        value = None if any(item[1] is None for item in found) else max(item[1] for item in found)
        figure = None if any(item[2] is None for item in found) else max(item[2] for item in found)
        timings = [t for t in pin["groups"] if t["type"] == "timing"] if pin else []
        hold = any(t["attrs"].get("timing_type", "").startswith("hold") for t in timings)
        others = [t["attrs"].get("related_pin") for t in timings if t["attrs"].get("related_pin") != clock]
        if value is None or figure is None or hold or others:
            report("liberty", f"{label} {reset}: setup arc to {clock} {'found' if value is not None else 'missing'}, "
                   f"flat bound {'found' if figure is not None else 'missing'}, hold arc {'found' if hold else 'none'}, "
                   f"arcs to other clocks {' '.join(others) or 'none'}", False)
            continue
        rows.append((label, reset, "reset", found, RESET_BOUND, "max"))


def read_limits(path):
    """Functional clock periods and the resets' bound in ps, from a sign-off limits file."""
    limits = tomllib.load(open(path, "rb"))
    periods = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock["modes"]:
            for name in clock["name"]:
                periods[name] = round(clock["period_ns"] * 1000, 3)
    missing = [clock for clock in CLOCKS if clock not in periods]
    if missing:
        raise SystemExit(f"check_views: FAIL, {path} gives no functional period for {' '.join(missing)}")
    return periods, round(limits["timing"]["max_delay_ns"] * 1000, 3)


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Corner", "Ports (budget)", "Check", "Liberty (ps)", "With OCV (ps)", "Flat (ps)",
              "Largest difference (ps)", "Bound (ps)", "Margin (ps)"]
    for row in [header] + rows:
        lines += [f"   {'*' if position == 0 else ' '} - {cell}" for position, cell in enumerate(row)]
    return "\n".join(lines) + "\n"


KIND_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, late", "min": "clock to output, early",
              "reset": "delay to synchronizer"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef-edit", help="sed edit applied to a copy of the abstract")
    parser.add_argument("--liberty-edit", help="sed edit applied to copies of both timing models")
    parser.add_argument("--limits", required=True, help="sign-off limits of the grade that the views are written at")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    global RESET_BOUND
    periods, RESET_BOUND = read_limits(args.limits)
    PERIODS.update(periods)
    print(f"limits {args.limits}: " + ", ".join(f"{clock} {PERIODS[clock]:g} ps" for clock in CLOCKS)
          + f", resets within {RESET_BOUND:g} ps")

    lef_path = os.path.join(args.views, "balsas_mod.lef")
    liberty_paths = {kit: os.path.join(args.views, f"balsas_mod_{kit}.lib") for _, _, kit in CORNERS}
    needed = [lef_path, args.layout, os.path.join(args.views, "work", "balsas_mod.func.sdc")] + list(liberty_paths.values())
    needed += [os.path.join(args.views, f"balsas_mod_{kit}.spef") for _, _, kit in CORNERS]
    absent = [path for path in needed if not os.path.isfile(path)]
    if absent:
        raise SystemExit(f"check_views: FAIL, missing {' '.join(absent)}")
    if "TIMER" not in os.environ:
        raise SystemExit("check_views: FAIL, TIMER (the command of the layout tool) is not set")
    if args.lef_edit:
        lef_path = edited_copies([lef_path], args.lef_edit, os.path.join(args.out, "edited"))[0]
    if args.liberty_edit:
        copies = edited_copies(list(liberty_paths.values()), args.liberty_edit, os.path.join(args.out, "edited"))
        liberty_paths = dict(zip(liberty_paths, copies))

    layout = read_def(args.layout)
    check_lef(read_lef(lef_path), layout)
    rows = []
    for label, corner, kit in CORNERS:
        check_liberty(liberty_paths[kit], label, corner, kit, layout, args.views, args.out, rows)

    # Port timing
    # Each port's Liberty figure is held to its own flat figure, and the group's worst to its bound.
    print(f"timing {'corner':6} {'ports':14} {'check':23} {'liberty':>8} {'timed':>8} {'flat':>8} {'diff':>6} "
          f"{'bound':>8} {'margin':>8}")
    table = []
    budgets = {group[0]: group[3] for group in GROUPS} | {reset: RESET_BOUND for reset in RESETS}
    for label, name, kind, pairs, bound, worst in rows:
        factor = {"max": 1 + OCV, "min": 1 - OCV}.get(kind, 1.0)
        pick = min if worst == "min" else max
        value = pick(port_value for _, port_value, _ in pairs)
        timed = value * factor
        figure = pick(port_figure for _, _, port_figure in pairs)
        gaps = sorted(((port_value * factor - port_figure, port, port_figure) for port, port_value, port_figure in pairs),
                      key=lambda item: -abs(item[0]))
        difference = round(gaps[0][0], 1) or 0.0
        off = [(gap, port) for gap, port, port_figure in gaps if abs(gap) > max(2.0, 0.01 * abs(port_figure))]
        margin = timed - bound if worst == "min" else bound - timed
        good = not off and margin >= 0
        print(f"timing {label:6} {name:14} {KIND_NAMES[kind]:23} {value:8.1f} {timed:8.1f} {figure:8.1f} {difference:+6.1f} "
              f"{bound:8.1f} {margin:8.1f} {'pass' if good else 'FAIL'}")
        for gap, port in off[:5]:
            print(f"timing {label} {name} {KIND_NAMES[kind]}: {port} is {gap:+.1f} ps off its flat figure: FAIL")
        if not good:
            failures.append(f"timing {label} {name} {kind}")
        table.append([label, f"{name} ({budgets[name]:g} ps)", KIND_NAMES[kind], f"{value:.1f}", f"{timed:.1f}",
                      f"{figure:.1f}", f"{difference:+.1f}",
                      f"{'at least ' if worst == 'min' else ''}{bound:.1f}", f"{margin:.1f}"])
    with open(os.path.join(args.out, "port_timing.rst"), "w") as out:
        out.write(rst_table(table))
    if len(rows) != len(CORNERS) * (2 * len(GROUPS) + len(RESETS)):
        failures.append("timing rows missing")

    print(f"check_views: {f'FAIL, {len(failures)} failed' if failures else 'pass'}")
    return 1 if failures else 0


# A file or section that is not there, or a line that is not understood, ends the check as a failure.
try:
    sys.exit(main())
except (OSError, KeyError, ValueError, IndexError, AttributeError, TypeError, tomllib.TOMLDecodeError) as error:
    print(f"check_views: FAIL, {type(error).__name__}: {error}")
    sys.exit(1)
