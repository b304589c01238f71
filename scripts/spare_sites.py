#!/usr/bin/env python3
"""Sites of the spare groups over the placed cells of a layout."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--zone-reach", type=float, required=True)
parser.add_argument("--zone", nargs="+", required=True)
parser.add_argument("--halo", type=float, default=1.08)
parser.add_argument("--groups", type=int, default=0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare_sites: FAIL: {message}")


# Cell sizes from the kit's LEF files
platform = os.environ.get("PLATFORM_DIR")
if not platform:
    fail("PLATFORM_DIR is not set")
sizes = {}
for name in os.listdir(os.path.join(platform, "lef")):
    if not name.endswith(".lef"):
        continue
    master = None
    for line in open(os.path.join(platform, "lef", name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    fail(f"no cell sizes in {platform}/lef")

# Rows, blockages and placed cells of the start
if not os.path.exists(args.def_file):
    fail(f"no {args.def_file}")
units = None
rows = []
hard_blockages = []
cells = []
macros = []
section = None
component = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
with open(args.def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            count = int(words[words.index("DO") + 1])
            step = int(words[words.index("STEP") + 1])
            rows.append((int(words[3]), int(words[4]), int(words[3]) + count * step))
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
            hard_blockages.append(tuple(int(value) for value in re.findall(r"-?\d+", line)))
        elif section == "COMPONENTS" and words[0] == "-":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no size for {master}")
            width, height = sizes[master]
            x, y = int(x) / units, int(y) / units
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.startswith("fakeram"):
                macros.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))
            elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                cells.append((name.replace("\\", ""), x + width / 2, y + height / 2))
if units is None or not rows or not cells or not macros:
    fail(f"{args.def_file} has no units, rows, cells or macros")
row_height = sizes[next(master for master in sizes if master.startswith("INVx1_ASAP7"))][1]
rows = [(x0 / units, y / units, x1 / units) for x0, y, x1 in rows]
hard_blockages = [tuple(value / units for value in box) for box in hard_blockages]


# A site is legal where a row runs, outside every macro's halo and every hard blockage
def legal(x, y):
    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros + hard_blockages):
        return False
    return any(x0 + 1 <= x <= x1 - 1 and row_y <= y <= row_y + row_height for x0, row_y, x1 in rows)


x_high = max(row[2] for row in rows)
y_high = max(row[1] for row in rows) + row_height
x_low = min(row[0] for row in rows)
y_low = min(row[1] for row in rows)
legal_points = [(x_low + 1 + 0.5 * i, y_low + 0.25 + 0.5 * j)
                for i in range(int((x_high - x_low - 2) / 0.5) + 1)
                for j in range(int((y_high - y_low - 0.5) / 0.5) + 1)]
legal_points = [point for point in legal_points if legal(*point)]


def snap(point):
    x, y = point
    x = min(max(x, x_low + 1), x_high - 1)
    y = min(max(y, y_low + 0.25), y_high - 0.25)
    if legal(x, y):
        return (round(x, 3), round(y, 3))
    return min(legal_points, key=lambda other: abs(other[0] - x) + abs(other[1] - y))


# Staggered grid: rows of sites one pitch apart, sites two pitches apart along a row, every other row
# shifted by one pitch. Its sites reach every point within one pitch along x plus y.
def grid(pitch, x0, y0):
    sites = []
    for j in range(-1, int(y_high / pitch) + 2):
        for i in range(-1, int(x_high / pitch) + 2):
            if (i + j) % 2 == 0:
                sites.append(snap((x0 + i * pitch, y0 + j * pitch)))
    return list(dict.fromkeys(sites))


# Fewest sites of a grid that bring every cell within reach, the sites already taken counted
def cover(sites, points, reach, taken):
    reached = [set() for _ in sites]
    for index, (_, x, y) in enumerate(points):
        for site_index, (site_x, site_y) in enumerate(sites):
            if abs(site_x - x) + abs(site_y - y) <= reach:
                reached[site_index].add(index)
    open_points = set(range(len(points)))
    for site_x, site_y in taken:
        open_points -= {index for index, (_, x, y) in enumerate(points) if abs(site_x - x) + abs(site_y - y) <= reach}
    unreachable = open_points - set().union(*reached)
    if unreachable:
        return None
    chosen = []
    while open_points:
        best = max(range(len(sites)), key=lambda site_index: (len(reached[site_index] & open_points), -site_index))
        chosen.append(sites[best])
        open_points -= reached[best]
    return chosen


# The grid's origin is taken in quarter pitches, for the fewest sites that reach every cell
zone_cells = [cell for cell in cells if cell[0].split(".")[0] in args.zone]
if not zone_cells:
    fail(f"no cell of {' '.join(args.zone)}")
best = None
for step_x in range(4):
    for step_y in range(4):
        x0, y0 = step_x * args.pitch / 4, step_y * args.pitch / 4
        zone_sites = cover(grid(args.pitch / 2, x0, y0), zone_cells, args.zone_reach, [])
        if zone_sites is None:
            continue
        full_sites = cover(grid(args.pitch, x0, y0), cells, args.reach, zone_sites)
        if full_sites is None:
            continue
        if best is None or len(zone_sites) + len(full_sites) < len(best[0]) + len(best[1]):
            best = (zone_sites, full_sites, x0, y0)
if best is None:
    fail(f"no origin of the grid at pitch {args.pitch} um brings every cell within {args.reach} um of a site")
zone_sites, full_sites, x0, y0 = best

# Sites beyond the fewest, up to the group count, each on the full-pitch grid nearest the cell that is
# then farthest from every site. Cells that later stages move (clock gates, buffers) then keep a group
# within reach more often.
extra_sites = []
candidates = [site for site in grid(args.pitch, x0, y0) if site not in zone_sites + full_sites]
while len(zone_sites) + len(full_sites) + len(extra_sites) < args.groups and candidates:
    taken = zone_sites + full_sites + extra_sites
    _, far_x, far_y = max(cells, key=lambda cell: min(abs(cell[1] - x) + abs(cell[2] - y) for x, y in taken))
    site = min(candidates, key=lambda site: abs(site[0] - far_x) + abs(site[1] - far_y))
    candidates.remove(site)
    extra_sites.append(site)
full_sites = full_sites + extra_sites
sites = sorted(zone_sites + full_sites, key=lambda site: (round(site[1] / args.pitch * 2), site[0]))

worst = max(min(abs(x - site_x) + abs(y - site_y) for site_x, site_y in sites) for _, x, y in cells)
zone_worst = max(min(abs(x - site_x) + abs(y - site_y) for site_x, site_y in sites) for _, x, y in zone_cells)
with open(args.out, "w") as out:
    for index, (x, y) in enumerate(sites):
        out.write(f"g{index:02d} {x:.3f} {y:.3f} {'zone' if (x, y) in zone_sites else 'grid'}\n")
print(f"spare_sites: {len(sites)} sites ({len(zone_sites)} at half pitch around {' '.join(args.zone)}, "
      f"{len(full_sites)} at pitch {args.pitch} um, {len(extra_sites)} of them beyond the fewest, origin {x0:.2f} {y0:.2f}); every cell within {worst:.1f} um of a site, "
      f"those of the zone within {zone_worst:.1f} um")
