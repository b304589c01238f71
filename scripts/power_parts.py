#!/usr/bin/env python3
"""Power of a sign-off run by part, from its power/instances.tsv and the macro figures of the limits."""

import argparse
import csv
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("--limits", default="signoff/balsas_mod.limits.toml")
args = parser.parse_args()

macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]

# Parts by cell and instance name
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|axi_balance)")
REGISTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")

parts = {"SRAM cells (Liberty)": 0.0, "registers": 0.0, "clock tree and gates": 0.0, "combinational cells": 0.0}
srams = {}
leakage = 0.0
counts = {}
for row in csv.DictReader(open(args.instances), delimiter="\t"):
    cell = row["cell"]
    total = float(row["total_w"]) * 1e3
    leakage += float(row["leakage_w"]) * 1e3
    if cell in macro_mw:
        part = "SRAM cells (Liberty)"
        srams[row["instance"]] = (cell, total, float(row["internal_w"]) * 1e3)
    elif CLOCK_NAMES.match(row["instance"]) or cell.startswith("ICG"):
        part = "clock tree and gates"
    elif REGISTERS.match(cell):
        part = "registers"
    else:
        part = "combinational cells"
    parts[part] += total
    counts[part] = counts.get(part, 0) + 1

if not srams:
    sys.exit("power_parts: no SRAM in the report")
macros = sum(macro_mw[cell] for cell, _, _ in srams.values())

print(f"{'part':<44} {'cells':>7} {'mW':>8}")
for part, value in parts.items():
    print(f"{part:<44} {counts.get(part, 0):>7} {value:>8.2f}")
print(f"{'per-macro figures of the specification':<44} {len(srams):>7} {macros:>8.2f}")
print(f"{'total':<44} {'':>7} {sum(parts.values()) + macros:>8.2f}")
print(f"{'leakage (inside the above)':<44} {'':>7} {leakage:>8.2f}")
print()
print(f"{'SRAM':<44} {'cell':<16} {'mW':>7} {'internal':>9}")
for name in sorted(srams):
    cell, total, internal = srams[name]
    print(f"{name:<44} {cell:<16} {total:>7.3f} {internal:>9.3f}")
