#!/usr/bin/env python3
"""Scan shift check: every chain traced in the netlist, then a pattern shifted through all of them."""

import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import edited_copies, model_files, simulate

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "H", "L"}
TIED_PINS = ("D", "SE", "SI", "CLK")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
BACKSLASH = "\\"
USED_HEADER = ["instance", "master", "group", "kind", "use"]


def is_spare(name):
    return name.lstrip(BACKSLASH).startswith("spare_")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--edit", help="sed edit applied to a copy of the netlist")
parser.add_argument("--used", help="list of used spares, which count as functional cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
netlist = args.netlist
if args.edit:
    netlist = edited_copies([netlist], args.edit, os.path.join(args.out, "netlist"))[0]

# Instances and the driver of each net
text = open(netlist).read()
pins = {}
cells = {}
driver = {}
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if cell in KEYWORDS:
        continue
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    pins[name] = connections
    cells[name] = cell
    for pin, net in connections.items():
        if pin in OUTPUT_PINS:
            driver[net] = name

# Used spares
# A spare named in the list is a functional cell: it must exist, and its output must drive a load.
used = {}
used_faults = []
if args.used:
    try:
        with open(args.used, newline="") as listing:
            rows = list(csv.reader(listing))
    except OSError as error:
        sys.exit(f"check_scan: FAIL, cannot read the list of used spares {args.used} ({error.strerror})")
    if not rows or rows[0] != USED_HEADER:
        sys.exit(f"check_scan: FAIL, {args.used} does not begin with the header {','.join(USED_HEADER)}")
    for row in filter(None, rows[1:]):
        if len(row) != len(USED_HEADER) or row[0] in used:
            sys.exit(f"check_scan: FAIL, {args.used}: unreadable or repeated row {','.join(row)}")
        used[row[0]] = row[1]
    if not used:
        sys.exit(f"check_scan: FAIL, {args.used} names no spare")
    loaded = {net for connections in pins.values() for pin, net in connections.items() if pin not in OUTPUT_PINS}
    outputs = {port for names in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M)
               for port in re.split(r"\s*,\s*", names.strip())}
    for name, master in sorted(used.items()):
        if not is_spare(name) or name not in cells:
            used_faults.append(f"{name} is not a spare cell of the netlist")
            continue
        if cells[name] != master:
            used_faults.append(f"{name} is {cells[name]}, listed as {master}")
        driven = [net for pin, net in pins[name].items() if pin in OUTPUT_PINS]
        if not any(net in loaded or net.split("[")[0] in outputs for net in driven):
            used_faults.append(f"{name} drives nothing")

# Spare flops that are not in the list are set apart by name. They must be tied low and in no chain,
# while every other scan flop must be in a chain.
spares = sorted(name for name, cell in cells.items() if cell.startswith("SDFH") and is_spare(name) and name not in used)
scan_flops = sum(1 for name, cell in cells.items() if cell.startswith("SDFH") and name not in spares)
if not scan_flops:
    sys.exit(f"check_scan: no scan flop in {netlist}")

# Each chain, from its output back through buffers, inverters, scan flops and lockup latches
table = []
broken = 0
in_chains = 0
chained_spares = set()
chained_used = set()
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    flops = 0
    inverting = 0
    latches = 0
    spares_here = 0
    stop = None
    while net != f"scan_in[{chain}]":
        name = driver.get(net)
        cell = cells.get(name, "")
        if name is None:
            stop = f"{net} is a constant" if re.match(r"\d+'[bh]", net) else f"{net} has no driver"
        elif cell.startswith(("BUF", "HB")):
            net = pins[name].get("A")
        elif cell.startswith("INV"):
            net = pins[name].get("A")
            inverting ^= 1
        elif cell.startswith("SDFH"):
            net = pins[name].get("SI")
            inverting ^= 1
            flops += 1
            if name in used:
                chained_used.add(name)
            elif is_spare(name):
                chained_spares.add(name)
                spares_here += 1
        elif cell.startswith("DLL"):
            net = pins[name].get("D")
            latches += 1
        else:
            stop = f"{net} is driven by {cell} {name}"
        if stop or net is None or flops > scan_flops + len(spares):
            stop = stop or f"the chain loops or ends open after {flops} flops"
            break
    in_chains += flops - spares_here
    if stop:
        broken += 1
        print(f"chain {chain}: broken, {flops} flops back from scan_out[{chain}], then {stop}")
    table.append(f"{inverting << 16 | flops:08x}")
    print(f"chain {chain}: {flops} flops, {latches} lockup latches, {'inverting' if inverting else 'not inverting'}")

lengths = [int(entry, 16) & 0xFFFF for entry in table]
print(f"scan_chains {CHAINS}, {min(lengths)} to {max(lengths)} flops, {in_chains} of {scan_flops} scan flops")
if in_chains != scan_flops:
    print(f"scan_unchained {scan_flops - in_chains} scan flops in no chain")
with open(os.path.join(args.out, "chains.hex"), "w") as out:
    out.write("\n".join(table) + "\n")

# Spare flops: each of D, SE, SI and CLK on a net that a tie-low cell drives
untied = []
for name in spares:
    for pin in TIED_PINS:
        net = pins[name].get(pin)
        source = cells.get(driver.get(net), "")
        if not source.startswith("TIELO"):
            untied.append(f"{name.lstrip(BACKSLASH)} {pin} on {net or 'nothing'}")
spares_passed = not untied and not chained_spares
if spares_passed:
    print(f"scan_spare_flops {len(spares)}, tied low, in no chain")
else:
    print(f"scan_spare_flops {len(spares)}, {len(untied)} inputs not tied low {untied[:4]}, "
          f"{len(chained_spares)} in a chain {[name.lstrip(BACKSLASH) for name in sorted(chained_spares)][:4]}")

if used:
    used_flops = sorted(name for name in used if cells.get(name, "").startswith("SDFH"))
    used_faults += [f"{name} in no chain" for name in used_flops if name not in chained_used]
    if used_faults:
        print(f"scan_used_spares {len(used)} listed, {len(used_flops)} flops, {len(used_faults)} faults: {', '.join(used_faults[:6])}")
    else:
        print(f"scan_used_spares {len(used)} listed, each drives a load, {len(used_flops)} flops in a chain")

# Shift simulation
libraries = model_files(os.environ["PLATFORM_DIR"], os.path.join(args.out, "models"))
log = os.path.join(args.out, "shift.log")
status, output = simulate("scan_shift_tb", ["scripts/scan_shift_tb.sv", netlist], libraries,
                          [f"+chains={os.path.join(args.out, 'chains.hex')}"], log)
lines = output.splitlines()
results = [line for line in lines if line.startswith("chain ") and "bits wrong" in line]
wrong = [line for line in results if not re.search(r", 0 of \d+ bits wrong", line)]
for line in wrong[:CHAINS]:
    print(f"shift: {line}")
shifted = status == 0 and "SCAN PASS" in lines and len(results) == CHAINS and not wrong
print(f"scan_shift {len(results) - len(wrong)} of {CHAINS} chains deliver the pattern ({log})")

passed = shifted and not broken and in_chains == scan_flops and spares_passed and not used_faults
print(f"check_scan: {'pass' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
