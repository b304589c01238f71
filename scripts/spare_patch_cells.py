#!/usr/bin/env python3
"""Cells of released functional patches with the registers they connect, for the spare sizing test."""

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import deque

parser = argparse.ArgumentParser()
parser.add_argument("--patch", nargs=3, action="append", required=True, metavar=("RELEASE", "PATCH_JSON", "NETLIST"),
                    help="a patch (patch.json) and the routed netlist that carries it")
parser.add_argument("--mapped", nargs=5, action="append", default=[],
                    metavar=("RELEASE", "USED_SPARES", "NETLIST", "REFERENCE", "BEFORE"),
                    help="a patch mapped onto spare cells: the list of used spares, the routed netlist that carries "
                         "them, the synthesized netlist of the changed RTL and the routed netlist before the change")
parser.add_argument("--depth", type=int, default=40, help="most gates passed on the way to a register")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare_patch_cells: FAIL, {message}")


# Pin directions of the kit's cells and SRAMs
platform = os.environ.get("PLATFORM_DIR")
if not platform:
    fail("PLATFORM_DIR is not set")
directions = {}
for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
    master = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            directions[master] = {}
        elif words[:1] == ["PIN"] and master:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and master and pin:
            directions[master][pin] = words[1]
if not directions:
    fail(f"no cells in {platform}/lef")


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram"))


# Scan and clock pins lead to chain neighbours and the clock tree, not to the function.
SKIPPED_PINS = {"SI", "SE", "CLK", "SEN", "clk"}


def rtl_name(instance):
    """A register keeps its RTL name up to the suffix that synthesis adds ($_DFF_P_ and kin)."""
    return instance.split("$")[0]


# Netlist
def read_netlist(path):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    instances = {}
    nets = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in directions:
            fail(f"{path}: {name} is of master {master}, which no LEF file holds")
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = net.strip().lstrip("\\")
            pins[pin] = net
            nets.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no cell")
    return ports, instances, nets


# Each pin is followed away from the cell, through gates, buffers included, to registers and ports. Only
# those met after the fewest gates are kept, so that a wide cone ends at the registers next to the cell.
def nearest_registers(netlist, start, limit):
    """The registers, SRAMs, clock gates and ports nearest to each signal pin of a cell, in gates passed."""
    ports, instances, nets = netlist
    master, pins = instances[start]
    found = set()
    for pin, net in pins.items():
        direction = directions[master].get(pin)
        if pin in SKIPPED_PINS or direction not in ("INPUT", "OUTPUT"):
            continue
        forward = direction == "OUTPUT"
        queue = deque([(net, 0)])
        seen = {net}
        level = None
        reached = set()
        while queue:
            net, depth = queue.popleft()
            if level is not None and depth > level:
                break
            if net in ports:
                reached.add(net)
                level = depth
            for other, other_pin in nets.get(net, []):
                if other == start:
                    continue
                other_master, other_pins = instances[other]
                other_direction = directions[other_master].get(other_pin)
                if other_pin in SKIPPED_PINS or other_direction == ("INPUT" if not forward else "OUTPUT"):
                    continue
                if is_register(other_master):
                    reached.add(other)
                    level = depth
                    continue
                if depth >= limit:
                    continue
                for next_pin, next_net in other_pins.items():
                    if directions[other_master].get(next_pin) == ("OUTPUT" if forward else "INPUT") and next_net not in seen:
                        seen.add(next_net)
                        queue.append((next_net, depth + 1))
        found |= reached
    return found


def kind(master):
    return master.split("_ASAP7")[0]


rows = []

# Patches as derived: every cell with the registers nearest to it. A new register of the patch is its
# own anchor, since the base now holds it under its RTL name.
for release, patch_path, netlist_path in args.patch:
    if not os.path.exists(patch_path):
        fail(f"no patch {patch_path}")
    cells = json.load(open(patch_path)).get("cells") or []
    if not cells:
        fail(f"{patch_path} names no cell")
    netlist = read_netlist(netlist_path)
    for cell in cells:
        name = cell["name"]
        if name not in netlist[1]:
            fail(f"{name} of {patch_path} is not in {netlist_path}")
        if is_register(cell["master"]):
            registers = {name}
        else:
            registers = nearest_registers(netlist, name, args.depth)
        if not registers:
            fail(f"{name} of release {release} reaches no register within {args.depth} gates")
        rows.append((release, name, kind(cell["master"]), sorted(rtl_name(register) for register in registers)))

# Patches mapped onto spares: every used spare. A used spare flop takes the name of the register that
# the changed RTL adds, which the reference netlist holds and the netlist before the change does not.
# With more than one new register the pairing would be a guess, so that is refused.
for release, used_path, netlist_path, reference_path, before_path in args.mapped:
    if not os.path.exists(used_path):
        fail(f"no {used_path}")
    before = {rtl_name(name) for name, (master, _) in read_netlist(before_path)[1].items() if is_register(master)}
    patch_registers = sorted(name for name, (master, _) in read_netlist(reference_path)[1].items()
                             if is_register(master) and rtl_name(name) not in before)
    used = list(csv.DictReader(open(used_path, newline="")))
    if not used or "instance" not in used[0]:
        fail(f"{used_path} names no used spare")
    netlist = read_netlist(netlist_path)
    spare_flops = [row["instance"] for row in used if is_register(netlist[1].get(row["instance"], ("",))[0])]
    if len(spare_flops) != len(patch_registers) or len(patch_registers) > 1:
        fail(f"{used_path} uses {len(spare_flops)} spare flops for the {len(patch_registers)} new registers of {reference_path}")
    renamed = dict(zip(spare_flops, patch_registers))
    for row in used:
        name = row["instance"]
        if name not in netlist[1]:
            fail(f"{name} of {used_path} is not in {netlist_path}")
        master = netlist[1][name][0]
        if name in renamed:
            registers = {name}
        else:
            registers = nearest_registers(netlist, name, args.depth)
        if not registers:
            fail(f"{name} of release {release} reaches no register within {args.depth} gates")
        rows.append((release, name, kind(master), sorted(rtl_name(renamed.get(register, register)) for register in registers)))

with open(args.out, "w") as out:
    out.write("# Generated by scripts/spare_patch_cells.py from the patches of releases 1.2 and 1.4 in the rebuild of "
              "release 1.4 (make spare-patch-cells); do not edit\n")
    out.write("# release cell kind registers (RTL names, or ports)\n")
    for release, name, cell_kind, registers in rows:
        out.write(f"{release} {name} {cell_kind} {' '.join(registers)}\n")
counts = {}
for release, *_ in rows:
    counts[release] = counts.get(release, 0) + 1
print("spare_patch_cells: " + ", ".join(f"release {release} {count} cells" for release, count in counts.items())
      + f", {sum(len(row[3]) for row in rows)} register connections, {args.out}")
