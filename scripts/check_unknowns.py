#!/usr/bin/env python3
"""Four-state check: after both resets no control, response or data output of the block is unknown."""

import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import edited_copies, model_files, simulate

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", action="store_true", help="run on the RTL of the design file")
parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
parser.add_argument("--rtl-edit", help="sed edit applied to a copy of the RTL")
parser.add_argument("--netlist", help="run on this netlist")
parser.add_argument("--netlist-edit", help="sed edit applied to a copy of the netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
libraries = model_files(os.environ["PLATFORM_DIR"], os.path.join(args.out, "models"))
bench = "scripts/unknowns_tb.sv"

runs = []
if args.rtl or args.rtl_edit:
    sources = json.load(open(args.design))["files"]
    if args.rtl_edit:
        sources = edited_copies(sources, args.rtl_edit, os.path.join(args.out, "rtl"))
    runs.append(("rtl", sources))
if args.netlist:
    netlist = [args.netlist]
    if args.netlist_edit:
        netlist = edited_copies(netlist, args.netlist_edit, os.path.join(args.out, "netlist"))
    runs.append(("netlist", netlist))
if not runs:
    sys.exit("check_unknowns: nothing to run")

failed = 0
for name, sources in runs:
    log = os.path.join(args.out, f"{name}.log")
    status, output = simulate("unknowns_tb", [bench] + sources, libraries, [], log)
    lines = output.splitlines()
    figures = [line for line in lines if line.startswith("unknowns ")]
    for line in [line for line in lines if line.startswith("unknown:")][:5]:
        print(f"{name}: {line}")
    passed = status == 0 and "UNKNOWNS PASS" in lines and len(figures) == 1
    print(f"{name}: {figures[0] if figures else 'no result'} ({'pass' if passed else 'FAIL'}, exit {status}, {log})")
    failed += not passed

sys.exit(1 if failed else 0)
