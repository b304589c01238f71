#!/usr/bin/env python3
"""Equivalence of the final netlist with the RTL, through the synthesized netlist, in functional mode."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import edited_copies

parser = argparse.ArgumentParser()
parser.add_argument("--synthesized", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--edit", help="sed edit applied to a copy of the final netlist")
parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The prover refuses a path through a symbolic link and inputs in its own folder, so each job runs in
# a real folder behind build/, with its inputs one folder below.
folder = os.path.realpath(args.out)
shutil.rmtree(folder, ignore_errors=True)
jobs = {name: os.path.join(folder, name) for name in ("rtl", "layout")}
for job_folder in jobs.values():
    os.makedirs(os.path.join(job_folder, "in"))

final = args.final
if args.edit:
    final = edited_copies([final], args.edit, os.path.join(folder, "edited"))[0]


def functional_copy(source, target):
    """A netlist without fill, taps and decaps, and with scan_out an inner bus."""
    text = open(source).read()
    text, fill = re.subn(r"^\s*\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
    text, header = re.subn(r",\s*scan_out\);", ");", text, count=1)
    text, declaration = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out;", " wire [15:0] scan_out;", text,
                                count=1, flags=re.M)
    if not (header and declaration):
        sys.exit(f"check_equivalence: FAIL, no scan_out port found in {source}")
    with open(target, "w") as out:
        out.write(text)
    print(f"netlist {source}: {fill} physical cells left out, scan_out taken off")


def run(command, log, seconds, cwd=None):
    started = time.time()
    try:
        with open(log, "w") as out:
            out.write(" ".join(shlex.quote(word) for word in command) + "\n")
            out.flush()
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        status = 124
    return status, time.time() - started


functional_copy(args.synthesized, os.path.join(jobs["rtl"], "in", "synthesized.v"))
functional_copy(args.synthesized, os.path.join(jobs["layout"], "in", "synthesized.v"))
functional_copy(final, os.path.join(jobs["layout"], "in", "final.v"))

# Reference from the RTL, without the scan outputs
sources = json.load(open(args.design))["files"]
reference = os.path.join(jobs["rtl"], "in", "reference.v")
command = shlex.split(os.environ["EQUIV_REFERENCE"]) + [reference] + sources
status, _ = run(command, os.path.join(folder, "reference.log"), 600)
if status != 0 or not os.path.isfile(reference):
    sys.exit(f"check_equivalence: FAIL, the reference was not written (exit {status}, {folder}/reference.log)")

# The synthesized netlist against the RTL, then the final netlist against the synthesized one
seconds = int(os.environ.get("EQUIV_SECONDS", "600"))
failed = 0
for name, variable in (("rtl", "EQUIV_JOB_RTL"), ("layout", "EQUIV_JOB_LAYOUT")):
    job = os.path.join(jobs[name], "job.yaml")
    with open(job, "w") as out:
        out.write(os.environ[variable].strip() + "\n")
    log = os.path.join(jobs[name], "prove.log")
    status, spent = run(shlex.split(os.environ["EQUIV_PROVE"]) + [job], log, seconds, cwd=jobs[name])
    what = "synthesized netlist against the RTL" if name == "rtl" else "final netlist against the synthesized one"
    timing = f"timed out after {seconds} s" if status == 124 else f"exit {status} after {spent:.0f} s"
    print(f"equivalence {name}: {what}, {'proved' if status == 0 else 'not proved'}, {timing} ({log})")
    failed += status != 0

print(f"check_equivalence: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
