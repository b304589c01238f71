#!/usr/bin/env python3
"""Error of the clock-tree and routing stages' estimates at the port registers.

Reads the port-register CSVs that flow/report_port_clocks.tcl writes for one layout (placement and
global-route estimates of the clock-tree stage's database, and the extracted wires of the routed one)
and prints, for each estimate, clock and corner, how far each register's offset from its clock's
mean stands from its offset on extracted wires. It fails when a file is missing, a header or a row
cannot be read, or a register lacks a figure in one of the files.
"""
import argparse
import csv
import sys

HEADER = ["register", "bus", "clock", "corner", "arrival_ps", "offset_ps"]


def read(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        sys.exit(f"clock_estimate_error: FAIL, cannot read {path}: {error}")
    if not rows or rows[0] != HEADER:
        sys.exit(f"clock_estimate_error: FAIL, {path} does not begin with {','.join(HEADER)}")
    found = {}
    for row in rows[1:]:
        if len(row) != len(HEADER):
            sys.exit(f"clock_estimate_error: FAIL, {path}: unreadable row {','.join(row)}")
        try:
            found[(row[0], row[3])] = (row[2], float(row[4]), float(row[5]))
        except ValueError:
            sys.exit(f"clock_estimate_error: FAIL, {path}: unreadable row {','.join(row)}")
    if not found:
        sys.exit(f"clock_estimate_error: FAIL, {path} has no rows")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--extracted", required=True, help="port registers on extracted wires")
    parser.add_argument("estimates", nargs="+", help="NAME=CSV of an estimate")
    args = parser.parse_args()
    extracted = read(args.extracted)
    for item in args.estimates:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"clock_estimate_error: FAIL, '{item}' is not NAME=CSV")
        estimate = read(path)
        if set(estimate) != set(extracted):
            sys.exit(f"clock_estimate_error: FAIL, {path} and {args.extracted} name other registers")
        groups = {}
        for key, (clock, _, offset) in estimate.items():
            error = offset - extracted[key][2]
            groups.setdefault((clock, key[1]), []).append(error)
        for (clock, corner), errors in sorted(groups.items()):
            worst = max(errors, key=abs)
            print(f"estimate_error {name} {clock} {corner}: {len(errors)} port registers, offset error "
                  f"{min(errors):+.1f} to {max(errors):+.1f} ps, worst {worst:+.1f} ps")


if __name__ == "__main__":
    main()
