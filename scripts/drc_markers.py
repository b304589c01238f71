#!/usr/bin/env python3
"""DRC markers of two sign-off runs matched by rule and shape, and where the added ones lie."""

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

WINDOW_REPORT = re.compile(r"^window(\d+)\.lyrdb$")
NUMBER_TEXT = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
NUMBER = re.compile(NUMBER_TEXT)
PAIR = rf"\s*{NUMBER_TEXT}\s*,\s*{NUMBER_TEXT}\s*"
POINTS = re.compile(rf"\({PAIR}(?:;{PAIR})*\)")
DEF_TOKEN = re.compile(r"\(|\)|[^\s()]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOUCH = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="drc folder of the earlier run")
parser.add_argument("--new", required=True, help="drc folder of the later run")
parser.add_argument("--def", dest="def_file", required=True, help="layout of the later run")
parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's technology, standard cells and SRAMs)")
parser.add_argument("--instances", help="file of instance names, one a line, in place of --instance-pattern")
parser.add_argument("--instance-pattern", default="spare_*")
parser.add_argument("--nets", help="file of net names, one a line, in place of --net-pattern")
parser.add_argument("--net-pattern", default="spare_*")
parser.add_argument("--out", help="folder for report.txt and added.csv")
args = parser.parse_args()

report_lines = []


def say(line=""):
    report_lines.append(line)
    print(line, flush=True)


def fail(text):
    say(f"FAIL {text}")
    say("drc_markers: FAIL")
    write_report()
    sys.exit(1)


def write_report():
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.txt"), "w") as stream:
            stream.write("\n".join(report_lines) + "\n")


def unescape(name):
    return name.replace("\\", "")


def read_names(path):
    try:
        with open(path) as stream:
            names = [unescape(line.split("#")[0].strip()) for line in stream]
    except OSError as error:
        fail(f"names: cannot read {path}: {error.strerror}")
    names = {name for name in names if name}
    if not names:
        fail(f"names: {path} lists no name")
    return names


# Marker shapes
def rule_name(category, descriptions):
    # The deck writes some rules with an empty name and others with the name written twice.
    text = category.strip() or descriptions.get(category, "").strip()
    words = text.split(" : ")[0].split()
    if not words:
        return None
    token = words[0]
    half = len(token) // 2
    if len(token) % 2 == 0 and token[:half] == token[half:]:
        token = token[:half]
    return token


def parse_shape(value):
    kind, separator, body = value.partition(":")
    kind = kind.strip()
    parts = re.split(r"[/|]", body.strip())
    if not separator or kind not in ("polygon", "box", "edge", "edge-pair") or not all(map(POINTS.fullmatch, parts)):
        return None
    coordinates = [round(float(number), 5) for number in NUMBER.findall(body)]
    if (kind == "polygon" and len(coordinates) < 6 or kind in ("box", "edge") and len(coordinates) != 4 or
            kind == "edge-pair" and len(coordinates) != 8):
        return None
    points = list(zip(coordinates[0::2], coordinates[1::2]))
    if kind == "polygon":
        start = points.index(min(points))
        points = points[start:] + points[:start]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    return (kind, tuple(points)), box


def read_window(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"lyrdb: cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail(f"lyrdb: {path} is no marker database (no categories or items)")
    descriptions = {}
    for category in categories.iter("category"):
        descriptions[category.findtext("name", "")] = category.findtext("description", "")
    markers = []
    for number, item in enumerate(items.findall("item")):
        category = item.findtext("category")
        values = item.find("values")
        value = values.findtext("value") if values is not None else None
        rule = rule_name(category.strip("'"), descriptions) if category is not None else None
        parsed = parse_shape(value) if value else None
        if rule is None or parsed is None:
            fail(f"marker: item {number} of {path} cannot be parsed: category {category!r}, value {value!r}")
        markers.append((rule, parsed[0], parsed[1]))
    return root.findtext("top-cell", ""), markers


def find_windows(folder):
    if not os.path.isdir(folder):
        fail(f"folder: {folder} is missing")
    windows = {}
    for path in glob.glob(os.path.join(folder, "window*.lyrdb")):
        match = WINDOW_REPORT.match(os.path.basename(path))
        if match:
            windows[int(match.group(1))] = path
    if not windows:
        fail(f"folder: {folder} holds no window*.lyrdb")
    return windows


def read_folder(folder, windows):
    shapes = {}
    by_window = {}
    items = 0
    tops = set()
    for window in sorted(windows):
        top, markers = read_window(windows[window])
        tops.add(top)
        items += len(markers)
        by_window[window] = {(rule, shape) for rule, shape, _ in markers}
        for rule, shape, box in markers:
            entry = shapes.setdefault((rule, shape), {"box": box, "windows": set()})
            entry["windows"].add(window)

    # Overlapping windows report a marker more than once, and markers that sign-off drops are in the
    # window reports too. Its list gives rule and bounding box, so each listed line takes one shape.
    listing = os.path.join(folder, "violations.txt")
    try:
        with open(listing) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"listing: cannot read {listing}: {error.strerror}")
    wanted = Counter()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            box = tuple(round(float(word), 5) for word in words[1:])
        except ValueError:
            box = ()
        if len(box) != 4:
            fail(f"marker: line {number} of {listing} cannot be parsed: {line!r}")
        wanted[(words[0], box)] += 1
    by_box = defaultdict(list)
    for key, entry in shapes.items():
        by_box[(key[0], entry["box"])].append(key)
    listed = Counter()
    ambiguous = 0
    for (rule, box), count in wanted.items():
        candidates = sorted(by_box.get((rule, box), []))
        if len(candidates) < count:
            fail(f"listing: {count} lines of {listing} give {rule} at {box}, and the window reports hold "
                 f"{len(candidates)} such shapes")
        if len(candidates) > count:
            ambiguous += 1
        for key in candidates[:count]:
            listed[key] += 1
    return {"folder": folder, "windows": windows, "by_window": by_window, "shapes": shapes, "items": items,
            "listed": listed, "ambiguous": ambiguous, "tops": tops}


# Layout
def lef_files():
    if args.lef:
        return args.lef
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        fail("lef: no LEF files given, and neither PLATFORM_DIR nor FLOW_HOME is set")
    folder = os.path.join(platform, "lef")
    files = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    return files + sorted(glob.glob(os.path.join(folder, "fakeram*.lef")))


def read_lef(paths):
    sizes = {}
    widths = {}
    vias = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            fail(f"lef: cannot read {path}: {error.strerror}")
        macro = layer = via = via_layer = rule = None
        for line in lines:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if rule:
                rule = None if words[:2] == ["END", rule] else rule
            elif words[0] == "VIARULE":
                rule, layer = words[1], None
            elif words[0] == "MACRO":
                macro, layer, via = words[1], None, None
            elif words[0] == "LAYER" and via is None and macro is None:
                layer = words[1]
            elif words[0] == "VIA" and macro is None:
                via, layer = words[1], None
                vias[via] = []
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer, via):
                macro = layer = via = via_layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                vias[via].append((via_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif layer and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, widths, vias


def def_statements(path, section):
    """Statements of one DEF section, each as its text without the closing semicolon."""
    inside = False
    pending = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            pending.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(pending).rstrip().rstrip(";")
                pending = []


def orient_box(box, orientation):
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }
    return turned[orientation]


def via_shapes(name, x, y, orientation, design_vias, lef_vias):
    if name in design_vias:
        rects = design_vias[name]
    elif name in lef_vias:
        rects = lef_vias[name]
    else:
        fail(f"def: via {name} is defined neither in the DEF nor in the LEF files")
    shapes = []
    for layer, box in rects:
        x1, y1, x2, y2 = orient_box(box, orientation)
        shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def read_design_vias(path, scale):
    vias = {}
    for statement in def_statements(path, "VIAS"):
        tokens = DEF_TOKEN.findall(statement)
        name = tokens[1]
        rects = []
        if "VIARULE" in tokens:
            # Generated via: cut array plus the enclosures on both metals
            value = {}
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS"):
                if key in tokens:
                    start = tokens.index(key) + 1
                    value[key] = tokens[start:start + {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4,
                                                       "ROWCOL": 2, "LAYERS": 3}[key]]
            cut_x, cut_y = (float(word) for word in value["CUTSIZE"])
            space_x, space_y = (float(word) for word in value["CUTSPACING"])
            rows, columns = (int(word) for word in value.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (float(word) for word in value["ENCLOSURE"])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = value["LAYERS"]
            rects.append((cut, (-half_x, -half_y, half_x, half_y)))
            rects.append((bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))
            rects.append((top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))
        else:
            for index, token in enumerate(tokens):
                if token == "RECT":
                    layer = tokens[index + 1]
                    numbers = [float(word) for word in tokens[index + 2:index + 10] if word not in ("(", ")")]
                    x1, y1, x2, y2 = numbers[:4]
                    rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[name] = [(layer, tuple(number / scale for number in box)) for layer, box in rects]
    return vias


def read_point(tokens, index, last, scale):
    closing = tokens.index(")", index)
    values = tokens[index + 1:closing]
    x = last[0] if values[0] == "*" else float(values[0]) / scale
    y = last[1] if values[1] == "*" else float(values[1]) / scale
    extension = float(values[2]) / scale if len(values) > 2 and values[2] != "*" else None
    return (x, y, extension), closing + 1


def wire_shapes(tokens, widths, design_vias, lef_vias, scale, special):
    """Shapes of the routing of one net statement: its wires, vias and patches."""
    shapes = []
    count = len(tokens)
    index = tokens.index("+") if "+" in tokens else count

    while index < count:
        token = tokens[index]
        previous = tokens[index - 1]
        if token in ("RECT", "POLYGON") and previous == "+":
            layer = tokens[index + 1]
            index += 2
            corners = []
            while index < count and tokens[index] == "(":
                point, index = read_point(tokens, index, corners[-1] if corners else (None, None), scale)
                corners.append(point)
            xs = [point[0] for point in corners]
            ys = [point[1] for point in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        if token != "NEW" and (token not in ("ROUTED", "FIXED", "COVER", "SHIELD") or previous != "+"):
            index += 1
            continue
        index += 2 if token == "SHIELD" else 1
        layer = tokens[index]
        index += 1
        if layer not in widths:
            fail(f"def: routing layer {layer} has no width in the LEF files")
        width = widths[layer]
        if special and index < count and NUMBER.fullmatch(tokens[index]):
            width = float(tokens[index]) / scale
            index += 1

        points = []
        while index < count and tokens[index] != "NEW":
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif token == "+":
                break
            elif token == "(":
                point, index = read_point(tokens, index, points[-1] if points else (None, None), scale)
                points.append(point)
            elif token == "RECT":
                x, y, _ = points[-1]
                closing = tokens.index(")", index + 1)
                x1, y1, x2, y2 = (float(word) / scale for word in tokens[index + 2:closing])
                shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
                index = closing + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("VIRTUAL", "TAPER"):
                index += 1
            else:
                x, y, _ = points[-1]
                index += 1
                orientation = "N"
                if index < count and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0.0
                if index < count and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = float(tokens[index + 5]) / scale, float(tokens[index + 6]) / scale
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        shapes.extend(via_shapes(token, x + column * step_x, y + row * step_y, orientation,
                                                 design_vias, lef_vias))

        half = width / 2
        for start, end in zip(points, points[1:]):
            low, high = sorted((start, end), key=lambda point: (point[0], point[1]))
            low_extension = half if low[2] is None else low[2]
            high_extension = half if high[2] is None else high[2]
            if low[1] == high[1]:
                shapes.append((layer, (low[0] - low_extension, low[1] - half, high[0] + high_extension, high[1] + half)))
            else:
                shapes.append((layer, (low[0] - half, low[1] - low_extension, high[0] + half, high[1] + high_extension)))
    return shapes


def read_layout(path, sizes, lef_widths, lef_vias, instance_names, net_names):
    if not os.path.isfile(path):
        fail(f"def: {path} is missing")
    scale = None
    design = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
                break
    if scale is None:
        fail(f"def: {path} gives no UNITS DISTANCE MICRONS")
    design_vias = read_design_vias(path, scale)
    design_rules = {}
    for statement in def_statements(path, "NONDEFAULTRULES"):
        tokens = DEF_TOKEN.findall(statement)
        rule_widths = dict(lef_widths)
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                rule_widths[tokens[index + 1]] = float(tokens[index + 3]) / scale
        design_rules[tokens[1]] = rule_widths

    outlines = {}
    for statement in def_statements(path, "COMPONENTS"):
        tokens = DEF_TOKEN.findall(statement)
        name = unescape(tokens[1])
        if not instance_names(name):
            continue
        master = tokens[2]
        placed = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if not placed:
            fail(f"def: instance {name} is not placed")
        index = placed[0]
        x, y = float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale
        orientation = tokens[index + 5]
        if master not in sizes:
            fail(f"def: master {master} of {name} has no SIZE in the LEF files")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines[name] = (master, (x, y, x + width, y + height))

    wires = defaultdict(list)
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in def_statements(path, section):
            tokens = DEF_TOKEN.findall(statement)
            name = unescape(tokens[1])
            if not net_names(name):
                continue
            widths = lef_widths
            if "NONDEFAULTRULE" in tokens:
                rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
                if rule not in design_rules:
                    fail(f"def: net {name} names the rule {rule}, which the DEF does not define")
                widths = design_rules[rule]
            wires[name].extend(wire_shapes(tokens, widths, design_vias, lef_vias, scale, special))
    return design, outlines, wires


# Geometry
class Grid:
    """Boxes bucketed on a square grid, to find the ones that touch a marker."""

    def __init__(self, pitch=2.0):
        self.pitch = pitch
        self.buckets = defaultdict(list)

    def cells(self, box):
        for column in range(int(box[0] // self.pitch), int(box[2] // self.pitch) + 1):
            for row in range(int(box[1] // self.pitch), int(box[3] // self.pitch) + 1):
                yield column, row

    def add(self, box, entry):
        for cell in self.cells(box):
            self.buckets[cell].append((box, entry))

    def touching(self, box):
        found = []
        for cell in self.cells(box):
            for other, entry in self.buckets.get(cell, ()):
                if touches(box, other) and entry not in found:
                    found.append(entry)
        return found


def touches(first, second):
    return (first[0] <= second[2] + TOUCH and second[0] <= first[2] + TOUCH and
            first[1] <= second[3] + TOUCH and second[1] <= first[3] + TOUCH)


def inside(box, outline):
    return (box[0] >= outline[0] - TOUCH and box[1] >= outline[1] - TOUCH and
            box[2] <= outline[2] + TOUCH and box[3] <= outline[3] + TOUCH)


# Both runs
base_windows = find_windows(args.base)
new_windows = find_windows(args.new)
if len(base_windows) != len(new_windows):
    fail(f"windows: {len(base_windows)} in {args.base}, {len(new_windows)} in {args.new}")
base = read_folder(args.base, base_windows)
new = read_folder(args.new, new_windows)
for run in (base, new):
    listed = sum(run["listed"].values())
    say(f"drc_markers: {run['folder']}: {len(run['windows'])} windows, {run['items']} window markers, "
        f"{len(run['shapes'])} distinct, {listed} listed by sign-off"
        + (f", {run['ambiguous']} boxes with more shapes than listed lines" if run["ambiguous"] else ""))

# The two runs may number the same windows differently, so each base window is paired with the new
# window that holds most of its markers. A window cut the same way shows every base marker again
# unless the layout changed under it.
owners = defaultdict(set)
for window, keys in new["by_window"].items():
    for key in keys:
        owners[key].add(window)
pairs = {}
short = []
for window, keys in sorted(base["by_window"].items()):
    votes = Counter(owner for key in keys for owner in owners.get(key, ()))
    if not votes:
        continue
    partner, shared = votes.most_common(1)[0]
    pairs[window] = partner
    if shared < len(keys):
        short.append(f"{window}>{partner} {len(keys) - shared}")
renumbered = sum(1 for window, partner in pairs.items() if window != partner)
one_to_one = len(set(pairs.values())) == len(pairs)
say(f"drc_markers: windows: {len(base['windows'])} in both, {len(pairs)} paired by their markers "
    f"({'one to one' if one_to_one else 'not one to one'}), {renumbered} under another number, "
    f"{len(short)} with base markers missing from their pair" + (f" ({', '.join(short[:10])})" if short else ""))
every_added = len(set(new["shapes"]) - set(base["shapes"]))
every_removed = len(set(base["shapes"]) - set(new["shapes"]))
say(f"drc_markers: window markers, listed or not: {every_added} distinct added, {every_removed} removed")

added = new["listed"] - base["listed"]
removed = base["listed"] - new["listed"]
rules = sorted(set(rule for rule, _ in base["listed"]) | set(rule for rule, _ in new["listed"]))
base_count = Counter()
new_count = Counter()
added_count = Counter()
removed_count = Counter()
for counter, source in ((base_count, base["listed"]), (new_count, new["listed"]), (added_count, added),
                        (removed_count, removed)):
    for (rule, _), count in source.items():
        counter[rule] += count

# Layout of the new run
sizes, widths, lef_vias = read_lef(lef_files())
if args.instances:
    listed_instances = read_names(args.instances)
    instance_test = listed_instances.__contains__
else:
    listed_instances = None
    instance_test = lambda name: fnmatch.fnmatchcase(name, args.instance_pattern)
if args.nets:
    listed_nets = read_names(args.nets)
    net_test = listed_nets.__contains__
else:
    listed_nets = None
    net_test = lambda name: fnmatch.fnmatchcase(name, args.net_pattern)
design, outlines, wires = read_layout(args.def_file, sizes, widths, lef_vias, instance_test, net_test)
if new["tops"] != {design}:
    fail(f"def: {args.def_file} is design {design}, the window reports of {args.new} are of {sorted(new['tops'])}")
if not outlines:
    fail(f"def: no instance of {args.def_file} matches {args.instances or args.instance_pattern}")
if listed_instances is not None and listed_instances - set(outlines):
    missing = sorted(listed_instances - set(outlines))
    fail(f"def: {len(missing)} listed instances are not in {args.def_file}, such as {missing[0]}")
if not wires:
    fail(f"def: no net of {args.def_file} matches {args.nets or args.net_pattern}")
if listed_nets is not None and listed_nets - set(wires):
    missing = sorted(listed_nets - set(wires))
    fail(f"def: {len(missing)} listed nets are not in {args.def_file}, such as {missing[0]}")
routed = sum(1 for shapes in wires.values() if shapes)
say(f"drc_markers: {args.def_file}: {len(outlines)} instances, {len(wires)} nets ({routed} routed, "
    f"{sum(len(shapes) for shapes in wires.values())} wire and via shapes)")

instance_grid = Grid()
for name, (_, outline) in outlines.items():
    instance_grid.add(outline, name)
wire_grid = Grid()
for name, shapes in wires.items():
    for layer, box in shapes:
        wire_grid.add(box, (name, layer))

# Where the added markers lie
places = ("instance", "instance and wire", "wire", "elsewhere")
where = defaultdict(Counter)
masters = Counter()
patterns = defaultdict(Counter)
across_edge = 0
rows = []
for (rule, shape), count in sorted(added.items()):
    box = new["shapes"][(rule, shape)]["box"]
    on_instances = instance_grid.touching(box)
    on_wires = wire_grid.touching(box)
    if on_instances and on_wires:
        place = "instance and wire"
    elif on_instances:
        place = "instance"
    elif on_wires:
        place = "wire"
    else:
        place = "elsewhere"
    where[rule][place] += count
    if on_instances:
        masters[outlines[on_instances[0]][0]] += count
        patterns[on_instances[0]][rule] += count
        if not any(inside(box, outlines[name][1]) for name in on_instances):
            across_edge += count
    for _ in range(count):
        rows.append([rule, shape[0], *box, " ".join(map(str, sorted(new["shapes"][(rule, shape)]["windows"]))),
                     place, " ".join(on_instances), " ".join(sorted({f"{net}:{layer}" for net, layer in on_wires}))])

# Report
say()
say(f"{'rule':<16}{'base':>8}{'new':>8}{'added':>8}{'removed':>8}")
for rule in rules:
    say(f"{rule:<16}{base_count[rule]:>8}{new_count[rule]:>8}{added_count[rule]:>8}{removed_count[rule]:>8}")
say(f"{'total':<16}{sum(base_count.values()):>8}{sum(new_count.values()):>8}{sum(added_count.values()):>8}"
    f"{sum(removed_count.values()):>8}")
say()
instance_label = "on a listed instance" if args.instances else f"on {args.instance_pattern} instances"
net_label = "listed nets" if args.nets else f"{args.net_pattern} nets"
say(f"added markers by place: instance = {instance_label}, wire = on a wire or via of {net_label}")
say(f"{'rule':<16}" + "".join(f"{place:>19}" for place in places))
for rule in sorted(where):
    say(f"{rule:<16}" + "".join(f"{where[rule][place]:>19}" for place in places))
say(f"{'total':<16}" + "".join(f"{sum(where[rule][place] for rule in where):>19}" for place in places))
if masters:
    say()
    say(f"added markers on instances, by master ({across_edge} not wholly inside an instance outline):")
    for master, count in masters.most_common():
        instances = [name for name in patterns if outlines[name][0] == master]
        common = Counter(tuple(sorted(patterns[name].items())) for name in instances).most_common(1)[0]
        pattern = ", ".join(f"{number} {rule}" for rule, number in common[0])
        say(f"  {master}: {count} on {len(instances)} instances, {common[1]} of them with {pattern}")
say()
say(f"drc_markers: PASS {sum(added.values())} added, {sum(removed.values())} removed")

if args.out:
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "added.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rule", "kind", "x1", "y1", "x2", "y2", "windows", "place", "instances", "wires"])
        writer.writerows(rows)
write_report()
