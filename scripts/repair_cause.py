#!/usr/bin/env python3
"""Cell changes of the repair stages and the slacks that the routing stage's repair acted on."""
import argparse
import csv
import os
import re
import statistics
import sys

STAGES = ["10_stitch", "11_repair", "11_spares", "12_detail_place", "13_cts", "14_route", "15_final", "final"]
MASTER = re.compile(r"^(?P<function>.+?)x(?P<drive>\d+p\d+|p\d+|\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>L|R|SL)$")
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "fakeram")
MARGIN = 20.0
LEVELS = (30.0, 50.0, 80.0)


def fail(message):
    sys.exit(f"repair_cause: FAIL, {message}")


def components(path):
    """Instance name -> master from a DEF's COMPONENTS section."""
    found = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    words = line.split()
                    found[words[1]] = words[2]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path} has no components")
    return found


def parse(master):
    match = MASTER.match(master)
    if not match:
        return None
    drive = match["drive"]
    drive = float("0." + drive[1:]) if drive.startswith("p") else float(drive.replace("p", "."))
    return match["function"], drive, match["variant"], match["flavour"]


def counted(master):
    return not master.startswith(LEFT_OUT)


def share(cells, spares):
    masters = [m for n, m in cells.items() if counted(m) and (spares or not n.startswith("spare_"))]
    slvt = sum(m.endswith("_SL") for m in masters)
    return len(masters), 100.0 * slvt / len(masters)


def change_kind(before, after):
    """Kind of a master change: vt, up, down or other, and the flavours before and after."""
    old = parse(before)
    new = parse(after)
    if old is None or new is None:
        return "other", "", ""
    flavours = (old[3], new[3])
    if old[0] != new[0]:
        return "other", *flavours
    if old[1] == new[1] and old[2] == new[2]:
        return "vt", *flavours
    return ("up" if new[1] > old[1] or (new[1] == old[1] and new[2] > old[2]) else "down"), *flavours


def masters(args):
    os.makedirs(args.out, exist_ok=True)
    summary = open(os.path.join(args.out, f"{args.label}_stages.csv"), "w", newline="")
    changes = open(os.path.join(args.out, f"{args.label}_changes.csv"), "w", newline="")
    table = csv.writer(summary)
    listing = csv.writer(changes)
    table.writerow(["stage", "cells", "slvt_percent", "cells_without_spares", "slvt_percent_without_spares",
                    "vt_total", "vt_L_SL", "vt_R_SL", "vt_SL_L", "vt_R_L", "vt_L_R", "vt_SL_R",
                    "up", "up_to_SL", "down", "other", "new", "new_SL", "removed"])
    listing.writerow(["stage", "cell", "before", "after", "kind"])
    previous = None
    for stage in STAGES:
        cells = components(os.path.join(args.flow, f"{stage}.def"))
        total, slvt = share(cells, True)
        own, own_slvt = share(cells, False)
        counts = dict.fromkeys(["vt", "L_SL", "R_SL", "SL_L", "R_L", "L_R", "SL_R", "up", "up_SL", "down",
                                "other", "new", "new_SL", "removed"], 0)
        if previous is not None:
            for name, after in cells.items():
                if not counted(after):
                    continue
                before = previous.get(name)
                if before is None:
                    counts["new"] += 1
                    counts["new_SL"] += after.endswith("_SL")
                    listing.writerow([stage, name, "", after, "new"])
                    continue
                if before == after:
                    continue
                kind, old, new = change_kind(before, after)
                counts[kind] += 1
                if kind == "vt":
                    counts[f"{old}_{new}"] += 1
                if kind == "up" and new == "SL":
                    counts["up_SL"] += 1
                listing.writerow([stage, name, before, after, kind])
            counts["removed"] = sum(1 for n, m in previous.items() if counted(m) and n not in cells)
        table.writerow([stage, total, f"{slvt:.2f}", own, f"{own_slvt:.2f}"] + list(counts.values()))
        print(f"{args.label} {stage}: {total} cells, SLVT {slvt:.1f}% ({own_slvt:.1f}% without spares); "
              f"vt {counts['vt']} (L>SL {counts['L_SL']}, R>SL {counts['R_SL']}, SL>L {counts['SL_L']}, "
              f"R>L {counts['R_L']}, L>R {counts['L_R']}, SL>R {counts['SL_R']}), up {counts['up']} "
              f"({counts['up_SL']} to SL), down {counts['down']}, other {counts['other']}, "
              f"new {counts['new']} ({counts['new_SL']} SL), removed {counts['removed']}")
        previous = cells
    summary.close()
    changes.close()


def read_rows(path, header):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != header:
        fail(f"{path} does not begin with {','.join(header)}")
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{path}: unreadable row {','.join(row)}")
    if len(rows) < 2:
        fail(f"{path} has no rows")
    return rows[1:]


def endpoint_slacks(path):
    found = {}
    for name, slack in read_rows(path, ["endpoint", "slack_ps"]):
        try:
            found[name] = float(slack)
        except ValueError:
            fail(f"{path}: unreadable slack {slack} at {name}")
    return found


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[round(fraction * (len(ordered) - 1))]


def spread(values):
    return (f"median {statistics.median(values):+.1f}, 5th {percentile(values, 0.05):+.1f}, "
            f"95th {percentile(values, 0.95):+.1f}, most optimistic {max(values):+.1f}, "
            f"most pessimistic {min(values):+.1f} ps")


def estimate_error(args):
    """Endpoint slack of each estimate less the extracted slack, on one database."""
    extracted = endpoint_slacks(args.extracted)
    estimates = []
    for item in args.estimates:
        name, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not NAME=CSV")
        slacks = endpoint_slacks(path)
        if set(slacks) != set(extracted):
            fail(f"{path} and {args.extracted} time other endpoints")
        estimates.append((name, slacks))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "extracted_ps"] + [f"{name}_ps" for name, _ in estimates])
        for endpoint in sorted(extracted):
            writer.writerow([endpoint, f"{extracted[endpoint]:.3f}"] + [f"{s[endpoint]:.3f}" for _, s in estimates])
    for name, slacks in estimates:
        for limit in (None, 100.0, 60.0):
            chosen = [n for n in extracted if limit is None or extracted[n] < limit]
            if not chosen:
                fail(f"no endpoint under {limit} ps extracted")
            errors = [slacks[n] - extracted[n] for n in chosen]
            scope = "every endpoint" if limit is None else f"extracted slack under {limit:.0f} ps"
            print(f"estimate_error {name}, {scope}: {len(chosen)} endpoints, {spread(errors)}")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def arrivals(path):
    found = {}
    for name, pin, clock, arrival in read_rows(path, ["instance", "clock_pin", "clock", "arrival_ps"]):
        try:
            found[instance(pin)] = float(arrival)
        except ValueError:
            fail(f"{path}: unreadable arrival at {name}")
    return found


def cell_slacks(path):
    """Cell -> (master, slack, startpoint, endpoint), the slack None where no timed path passes."""
    found = {}
    for name, master, slack, start, end in read_rows(path, ["cell", "master", "slack_ps", "startpoint", "endpoint"]):
        if not master:
            fail(f"{path}: {name} is not in the database")
        try:
            found[name] = (master, float(slack) if slack else None, start, end)
        except ValueError:
            fail(f"{path}: unreadable slack {slack} at {name}")
    return found


def repaired(args):
    """The cells that the routing stage made SLVT or upsized, with the slack before and after."""
    chosen = {}
    for stage, cell, before, after, kind in read_rows(args.changes, ["stage", "cell", "before", "after", "kind"]):
        if stage != args.stage or kind not in ("vt", "up"):
            continue
        if kind == "up" or after.endswith("_SL"):
            chosen[cell] = (before, after, kind)
    if not chosen:
        fail(f"{args.changes} names no cell made SLVT or upsized at {args.stage}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(sorted(chosen)) + "\n")
        print(f"repaired: {len(chosen)} cells made SLVT or upsized at {args.stage}, listed in {args.list}")
        return

    seen = cell_slacks(args.seen)
    final = cell_slacks(args.final)
    arrival_now = arrivals(args.arrivals)
    arrival_before = arrivals(args.other_arrivals)
    missing = [c for c in chosen if c not in seen or c not in final]
    if missing:
        fail(f"{len(missing)} cells lack a slack, the first {missing[0]}")

    def skew(times, start, end):
        launch = times.get(instance(start))
        capture = times.get(instance(end))
        if launch is None or capture is None:
            return None
        return capture - launch

    # Cells on the clock tree carry no timed data path, so they are counted apart.
    rows = []
    untimed = []
    for cell, (before, after, kind) in sorted(chosen.items()):
        _, slack_seen, start, end = seen[cell]
        slack_final = final[cell][1]
        if slack_seen is None or slack_final is None:
            if slack_seen is not None or slack_final is not None:
                fail(f"{cell} is timed in one database and not in the other")
            untimed.append(f"{cell} {before}>{after}")
            continue
        now = skew(arrival_now, start, end)
        then = skew(arrival_before, start, end)
        rows.append([cell, before, after, kind, slack_seen, slack_final, start, end, now, then])
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "before", "after", "kind", "global_route_slack_ps", "extracted_slack_ps",
                         "startpoint", "endpoint", "skew_ps", "other_skew_ps"])
        for row in rows:
            writer.writerow(row[:4] + [f"{row[4]:.3f}", f"{row[5]:.3f}"] + row[6:8] +
                            ["" if v is None else f"{v:.3f}" for v in row[8:]])

    count = len(rows)
    upsized = sum(r[3] == "up" for r in rows)
    print(f"repaired: {count} cells on timed paths ({count - upsized} made SLVT by flavour alone, "
          f"{upsized} upsized), and {len(untimed)} with no timed path through them: {', '.join(untimed)}")
    final_slacks = [r[5] for r in rows]
    seen_slacks = [r[4] for r in rows]
    print(f"repaired: worst slack through them on global routes, {spread(seen_slacks)}")
    print(f"repaired: worst slack through them extracted on the final database, {spread(final_slacks)}")
    for level in LEVELS:
        above = sum(s > level for s in final_slacks)
        print(f"repaired: {above} of {count} ({100.0 * above / count:.1f}%) on paths with over {level:.0f} ps "
              f"extracted")
    met = sum(s > MARGIN for s in seen_slacks)
    print(f"repaired: {met} of {count} ({100.0 * met / count:.1f}%) on paths already over the {MARGIN:.0f} ps "
          f"margin on global routes, {count - met} under it")
    print(f"repaired: endpoints under the margin on global routes behind these cells: "
          f"{len({r[7] for r in rows if r[4] <= MARGIN})}, cells {count - met}")

    paired = [(r[8], r[9]) for r in rows if r[8] is not None and r[9] is not None]
    unpaired = count - len(paired)
    if not paired:
        fail("no path through the repaired cells has both clock arrivals in both layouts")
    lost = [then - now for now, then in paired]
    print(f"skew: {len(paired)} paths with a register or SRAM at both ends ({unpaired} start or end at a port)")
    print(f"skew: capture less launch, this layout {spread([p[0] for p in paired])}")
    print(f"skew: capture less launch, other layout {spread([p[1] for p in paired])}")
    print(f"skew: useful skew lost (other less this), {spread(lost)}")
    for level in (5.0, 10.0, 20.0):
        print(f"skew: {sum(v > level for v in lost)} paths lost over {level:.0f} ps")
    endpoints = {}
    for r in rows:
        if r[8] is not None and r[9] is not None:
            endpoints[r[7]] = r[9] - r[8]
    print(f"skew: {len(endpoints)} endpoints, useful skew lost {spread(list(endpoints.values()))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("masters", help="master changes and SLVT share, stage by stage")
    command.add_argument("--flow", required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=masters)
    command = commands.add_parser("estimate-error", help="endpoint slack of estimates against extraction")
    command.add_argument("--extracted", required=True)
    command.add_argument("--csv", required=True)
    command.add_argument("estimates", nargs="+", help="NAME=CSV")
    command.set_defaults(run=estimate_error)
    command = commands.add_parser("repaired", help="cells made SLVT or upsized by a stage")
    command.add_argument("--changes", required=True)
    command.add_argument("--stage", default="14_route")
    command.add_argument("--list", help="write the cells' names alone")
    command.add_argument("--seen", help="cells CSV on global routes")
    command.add_argument("--final", help="cells CSV extracted")
    command.add_argument("--arrivals", help="clock arrivals of this layout")
    command.add_argument("--other-arrivals", help="clock arrivals of the other layout")
    command.add_argument("--csv")
    command.set_defaults(run=repaired)
    args = parser.parse_args()
    if args.command == "repaired" and not args.list:
        for option in ("seen", "final", "arrivals", "other_arrivals", "csv"):
            if not getattr(args, option):
                fail(f"repaired needs --{option.replace('_', '-')}")
    args.run(args)


if __name__ == "__main__":
    main()
