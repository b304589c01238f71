#!/usr/bin/env python3
"""Hold-buffer counts of the final database, from make hold-report, against the release's targets."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import edited_copies

# Release 1.1 targets (the plan, section "Release 1.1: bank clock gating and early SRAM clocks")
# They hold for release 2.0 unchanged. Hold does not depend on the period, because every path between
# the clocks is launched and captured on aligned edges, and the 2.0 layout keeps the early SRAM clocks
# that brought the count under these targets, so more buffers mean hold repair has grown back.
MAX_SRAM_INPUTS = 300
MAX_DESIGN = 1600
SRAMS = 10

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--edit", help="sed edit applied to a copy of the report")
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
report = args.report
if args.edit:
    report = edited_copies([report], args.edit, os.path.join(args.out, "report"))[0]

# Every line of the report must be understood
rows = []
totals = {}
for line in open(report):
    line = line.rstrip("\n")
    row = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)", line)
    inputs = re.fullmatch(r"sram_inputs: (\d+) pins, (\d+) hold buffers, [0-9.]+ a pin", line)
    design = re.fullmatch(r"hold_buffers: (\d+) in the design; chain ends on (\d+) SRAM pins, "
                          r"(\d+) scan inputs, (\d+) other pins", line)
    if line.startswith("sram ") and "buffers" in line:
        continue
    if row:
        rows.append((row.group(1), int(row.group(4))))
    elif inputs:
        totals.setdefault("sram", []).append(int(inputs.group(2)))
    elif design:
        totals.setdefault("design", []).append([int(value) for value in design.groups()])
    else:
        sys.exit(f"check_hold_buffers: FAIL, line not understood: {line!r}")

if len(rows) != SRAMS:
    sys.exit(f"check_hold_buffers: FAIL, {len(rows)} SRAM rows, not {SRAMS}")
if len(totals.get("sram", [])) != 1 or len(totals.get("design", [])) != 1:
    sys.exit("check_hold_buffers: FAIL, the report lacks its sram_inputs or hold_buffers line")
sram = totals["sram"][0]
design, ends_sram, ends_scan, ends_other = totals["design"][0]
if sum(buffers for _, buffers in rows) != sram:
    sys.exit(f"check_hold_buffers: FAIL, the SRAM rows add up to {sum(b for _, b in rows)}, not {sram}")

failed = False
for name, value, limit in (("sram_inputs", sram, MAX_SRAM_INPUTS), ("design", design, MAX_DESIGN)):
    verdict = "pass" if value <= limit else "FAIL"
    failed |= value > limit
    print(f"hold_buffers {name}: {value} (at most {limit}) {verdict}")
print(f"hold_buffers chain ends: {ends_sram} SRAM pins, {ends_scan} scan inputs, {ends_other} other pins")
print(f"check_hold_buffers: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
