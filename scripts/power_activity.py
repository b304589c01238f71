#!/usr/bin/env python3
"""Switching activity of a netlist under the testbench's workload, as SAIF, for the TT power report."""

import argparse
import json
import os
import re
import shlex
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import model_files, simulate

# The bench steps its clock in quarter periods at its 1 ps precision, so 0.6667 ns runs as 0.668 ns.
def bench_period_ps(period_ns):
    return 4 * round(period_ns * 1000 / 4)


def clock_period_ps(text):
    """clk_core's period in ps, from the file's duration and the clock's toggle count."""
    duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
    number, unit = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns)\)", text).groups()
    toggles = re.search(r"\(clk_core \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)", text)
    if not toggles:
        raise SystemExit("power_activity: clk_core is not in the activity file")
    return 2.0 * duration * int(number) * scale[unit] / int(toggles.group(1))


def run(args):
    design = json.load(open(args.design))
    bench = design["bench"]
    os.makedirs(args.out, exist_ok=True)
    libraries = model_files(os.environ["PLATFORM_DIR"], os.path.join(args.out, "models"))
    saif = os.path.join(args.out, "activity.saif")
    if os.path.exists(saif):
        os.remove(saif)
    options = shlex.split(os.environ["SIMULATE_ACTIVITY_SCOPE"]) + [f"{bench['top']}.dut"]
    options += shlex.split(os.environ["SIMULATE_ACTIVITY"]) + [saif]
    log = os.path.join(args.out, "simulation.log")
    start = time.time()
    status, output = simulate(bench["top"], bench["files"] + [args.netlist], libraries,
                              ["+test=workload", f"+period_ns={args.period_ns}"] + options, log)
    seconds = time.time() - start
    figures = [line for line in output.splitlines() if line.startswith("FIGURE ")]
    print(f"simulation: exit {status}, {seconds:.0f} s, {' '.join(figures)} ({log})")
    if status == 124:
        sys.exit(f"power_activity: the simulation of {args.netlist} ran out of its {os.environ['SIMULATE_SECONDS']} s")
    if status != 0 or "BENCH PASS" not in output.splitlines():
        sys.exit(f"power_activity: the workload did not pass on {args.netlist}, see {log}")
    if not os.path.exists(saif) or os.path.getsize(saif) == 0:
        sys.exit(f"power_activity: the simulator wrote no activity to {saif}")
    period = clock_period_ps(open(saif).read())
    if abs(period - bench_period_ps(args.period_ns)) > 0.5:
        sys.exit(f"power_activity: clk_core ran at {period:.2f} ps, not {bench_period_ps(args.period_ns)} ps")
    os.replace(saif, args.saif)
    print(f"simulation: clk_core {period:.2f} ps, activity in {args.saif}")


def carry(args):
    """Another grade's activity: the workload takes the same cycles, so every time in the file stretches
    by the ratio of the periods, while the toggle counts stay."""
    text = open(args.source).read()
    if not text.rstrip().endswith(")"):
        sys.exit(f"power_activity: {args.source} is cut short")
    source = clock_period_ps(text)
    ratio = bench_period_ps(args.period_ns) / source
    stretched, count = re.subn(r"\((DURATION|T0|T1|TX) (\d+)\)",
                               lambda match: f"({match.group(1)} {round(int(match.group(2)) * ratio)})", text)
    if not count:
        sys.exit(f"power_activity: no times found in {args.source}")
    with open(args.saif + ".new", "w") as out:
        out.write(stretched)
    os.replace(args.saif + ".new", args.saif)
    print(f"carried: {args.source} from {source:.2f} ps to {bench_period_ps(args.period_ns)} ps "
          f"(times x{ratio:.5f}) into {args.saif}")


parser = argparse.ArgumentParser()
parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the grade")
parser.add_argument("--saif", required=True, help="activity file written")
parser.add_argument("--netlist", help="simulate this netlist")
parser.add_argument("--design", default="design.json", help="the design file that names the bench")
parser.add_argument("--out", help="folder of the simulation")
parser.add_argument("--source", help="carry this activity file to the period given")
args = parser.parse_args()

if args.netlist and args.out:
    run(args)
elif args.source:
    carry(args)
else:
    sys.exit("power_activity: give --netlist and --out, or --source")
