#!/usr/bin/env python3
"""Runs the port-level testbench, one simulator run per test, on the RTL or an edited copy of it."""

import argparse
import json
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from simulation import edited_copies, model_files, simulate

TESTS = ("withdrawn_write", "withdrawn_read", "stream_rate", "commit_stop", "commit_start", "stream_conservation")

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
parser.add_argument("--rtl-edit", help="sed edit applied to a copy of the RTL")
parser.add_argument("--out", required=True)
parser.add_argument("tests", nargs="*", default=list(TESTS))
args = parser.parse_args()

for test in args.tests:
    if test not in TESTS:
        sys.exit(f"run_ports: unknown test {test}")

os.makedirs(args.out, exist_ok=True)
libraries = model_files(os.environ["PLATFORM_DIR"], os.path.join(args.out, "models"))
sources = json.load(open(args.design))["files"]
if args.rtl_edit:
    sources = edited_copies(sources, args.rtl_edit, os.path.join(args.out, "rtl"))
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "balsas_mod_ports_tb.sv")

failed = []
for test in args.tests:
    log = os.path.join(args.out, f"{test}.log")
    began = time.time()
    status, output = simulate("balsas_mod_ports_tb", [bench] + sources, libraries, [f"+test={test}"], log)
    seconds = time.time() - began
    results = [line for line in output.splitlines() if line.startswith("PORTS ")]
    for line in output.splitlines():
        if line.startswith(("trial ", "note: ", "miss: ")):
            print(f"{test}: {line}")
    # A run passes only with exit 0 and a single pass line of its own test
    passed = status == 0 and results == [line for line in results if line.startswith(f"PORTS PASS {test}:")] \
        and len(results) == 1
    print(results[0] if results else f"PORTS FAIL {test}: no result line (exit {status})")
    print(f"ports: {test} {'pass' if passed else 'FAIL'} (exit {status}, {seconds:.1f} s, {log})")
    if not passed:
        failed.append(test)

if failed:
    print(f"ports: FAIL: {' '.join(failed)}")
    sys.exit(1)
print(f"ports: every test passed: {' '.join(args.tests)}")
