#!/usr/bin/env python3
"""Standard cells of a final DEF by flavour and by drive strength, for the release tables."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", help="LABEL=final.def")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)_ASAP7_75t_(SL|L|R)\b")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|axi_balance)")
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def kind(instance, base):
    if instance.startswith("spare_"):
        return "spare and tie cells"
    if CLOCK_NAMES.match(instance) or base.startswith("ICG"):
        return "clock tree and gates"
    if instance.startswith("hold"):
        return "hold buffers"
    if base.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "combinational cells"


def drive(base):
    match = re.search(r"x(\d+)(?:p(\d+))?", base)
    if not match:
        return "other"
    strength = float(match.group(1) + ("." + match.group(2) if match.group(2) else ""))
    if strength <= 1:
        return "x1 and under"
    if strength <= 2:
        return "x2"
    if strength <= 4:
        return "x3 to x4"
    return "over x4"


tables = {}
for entry in args.defs:
    label, path = entry.split("=", 1)
    flavours = collections.Counter()
    drives = collections.Counter()
    in_components = False
    found = 0
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        instance, base, flavour = match.groups()
        if base.startswith(SKIPPED):
            continue
        found += 1
        flavours[(kind(instance, base), flavour)] += 1
        if not instance.startswith("spare_"):
            drives[drive(base)] += 1
    if not found:
        sys.exit(f"cell_mix: no standard cell in {path}")
    tables[label] = (flavours, drives)

labels = list(tables)
kinds = sorted({key[0] for flavours, _ in tables.values() for key in flavours})
print(f"{'cells by kind and flavour':<40}" + "".join(f"{label:>22}" for label in labels))
for name in kinds:
    cells = []
    for label in labels:
        flavours = tables[label][0]
        counts = [flavours[(name, flavour)] for flavour in ("L", "R", "SL")]
        cells.append("{:>6} {:>6} {:>6}".format(*counts))
    print(f"{name + ' (LVT RVT SLVT)':<40}" + "".join(f"{cell:>22}" for cell in cells))
print()
print(f"{'cells without spares by drive':<40}" + "".join(f"{label:>22}" for label in labels))
for name in ("x1 and under", "x2", "x3 to x4", "over x4", "other"):
    print(f"{name:<40}" + "".join(f"{tables[label][1][name]:>22}" for label in labels))
