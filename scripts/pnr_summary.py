#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py
# Clock, hold, crossing and utilisation summary of nextpnr runs
# ============================================================================
"""Usage: pnr_summary.py [--crossings TABLE] ROUTE.log [ROUTE.log ...]
       pnr_summary.py --hold-only ROUTE.log

Reads the final timing block of each routed run and prints one table of
clocks by run with the hold violations of each run. With --crossings, each
run's report.json (next to its log, written with --detailed-timing-report)
is checked against the crossing table: every routed path between two clocks
must belong to a listed crossing, every listed crossing must have routed
paths, and each is held to its own bounds. A crossing is matched by the
driver of its net, and the report gives each net one launch clock, so a net
driven by logic of two domains hides one of its crossings. Every crossing
net must therefore come straight from a register of one domain. The only
cell allowed in between is the inverter that the ECP5 mapping places before
an asynchronous reset input. Fails when a run did not finish,
when a report section is missing, when any clock misses its target, when a
hold violation is reported, or when a crossing breaks its bound."""

import csv
import json
import os
import re
import sys

FREQUENCY = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': "
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock|path) (.+):$")
ROUTED = re.compile(r"^Info: Routing complete\.")
UTILISATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def parse_log(path, need_clocks=True):
    text = open(path, errors="replace").read().splitlines()
    if not any("Program finished normally" in line for line in text):
        raise ValueError(f"{path}: run did not finish")
    if not any(ROUTED.match(line) for line in text):
        raise ValueError(f"{path}: routing did not complete")

    # The last frequency block is the routed one
    blocks = []
    current = None
    for line in text:
        match = FREQUENCY.match(line)
        if match:
            if current is None:
                current = {}
                blocks.append(current)
            current[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif current is not None and not line.startswith("Info: Max frequency"):
            current = None
    if need_clocks and len(blocks) < 2:
        raise ValueError(f"{path}: no routed timing block")

    # nextpnr prints the hold count only when it is above zero
    hold_count = 0
    hold_paths = []
    for line in text:
        match = HOLD.match(line)
        if match:
            hold_count = max(hold_count, int(match.group(1)))
        match = HOLD_PATH.match(line)
        if match:
            hold_paths.append(match.group(1))
    if hold_paths and hold_count == 0:
        raise ValueError(f"{path}: hold violation paths without a count line")

    utilisation = {}
    for line in text:
        match = UTILISATION.match(line)
        if match:
            utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if need_clocks and "TRELLIS_COMB" not in utilisation:
        raise ValueError(f"{path}: no utilisation section")
    return {"clocks": blocks[-1] if blocks else {}, "hold": hold_count,
            "hold_paths": hold_paths, "utilisation": utilisation}


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def load_table(path):
    groups = {}
    for row in read_rows(os.path.join(os.path.dirname(path), "clock_groups.csv")):
        groups[row["clock"]] = (float(row["period_ns"]), re.compile(row["net"]))
    rows = []
    for row in read_rows(path):
        for side in ("source", "destination"):
            if row[side] not in groups:
                raise ValueError(f"{path}: {row['id']} names unknown clock {row[side]}")
        source_period, row["source_net"] = groups[row["source"]]
        destination_period, row["destination_net"] = groups[row["destination"]]
        row["driver_pattern"] = re.compile(row["driver"])
        kind = row["kind"]
        row["skew_ns"] = None
        if kind == "bus":
            row["path_ns"] = min(source_period, destination_period)
            row["skew_ns"] = source_period
        elif kind == "data":
            row["path_ns"] = min(source_period, destination_period)
        elif kind in ("bit", "reset"):
            row["path_ns"] = destination_period
        elif kind == "phase":
            row["path_ns"] = float(row["bound_ns"])
        elif kind == "memory":
            row["path_ns"] = None
        else:
            raise ValueError(f"{path}: {row['id']} has unknown kind {kind}")
        rows.append(row)
    if not rows:
        raise ValueError(f"{path}: empty crossing table")
    return rows


def clock_name(event):
    return event.split(" ", 1)[1] if " " in event else event


def routed_crossings(report_path):
    if not os.path.exists(report_path):
        raise ValueError(f"{report_path}: missing")
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        raise ValueError(f"{report_path}: no detailed net timings (--detailed-timing-report)")
    paths = []
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        if launch == "<async>":
            continue
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if capture == "<async>" or clock_name(capture) == clock_name(launch):
                continue
            low, high = endpoint["delay"]
            paths.append((clock_name(launch), clock_name(capture),
                          f"{endpoint['cell']}.{endpoint['port']}", net["driver"], low, high))
    if not paths:
        raise ValueError(f"{report_path}: no path between two clocks")
    return paths


def check_crossings(table, paths, label):
    failures = []
    claimed = set()
    lines = []
    for row in table:
        matched = []
        for index, path in enumerate(paths):
            if (row["source_net"].search(path[0]) and row["destination_net"].search(path[1])
                    and row["driver_pattern"].search(path[3])):
                matched.append(path)
                claimed.add(index)
        name = f"{row['id']:<4} {row['signal']}"
        if row["kind"] == "memory":
            # The crossing is inside a RAM cell, so a routed path means the
            # memory was not built as one
            if matched:
                failures.append(f"{label}: {row['id']} ({row['signal']}) has {len(matched)} routed "
                                f"paths but is specified as a crossing inside a RAM")
            else:
                lines.append(f"{label}: {name:<44} inside a RAM, no routed path  ok")
            continue
        if not matched:
            failures.append(f"{label}: {row['id']} ({row['signal']}) has no routed path in the report")
            continue
        worst = max(path[5] for path in matched)
        verdict = "ok"
        if worst > row["path_ns"]:
            verdict = "FAIL"
            failures.append(f"{label}: {row['id']} ({row['signal']}) worst path {worst:.2f} ns "
                            f"exceeds {row['path_ns']:.2f} ns")
        skew_text = ""
        if row["skew_ns"] is not None:
            skew = worst - min(path[4] for path in matched)
            skew_text = f", skew {skew:4.2f} of {row['skew_ns']:5.2f}"
            if skew > row["skew_ns"]:
                verdict = "FAIL"
                failures.append(f"{label}: {row['id']} ({row['signal']}) skew {skew:.2f} ns "
                                f"exceeds {row['skew_ns']:.2f} ns")
        lines.append(f"{label}: {name:<44} {len(matched):>4} paths, worst {worst:5.2f} of "
                     f"{row['path_ns']:5.2f}{skew_text}  {verdict}")
    for index, path in enumerate(paths):
        if index not in claimed:
            failures.append(f"{label}: unlisted crossing {path[0]} -> {path[1]} at {path[2]} "
                            f"from {path[3]} ({path[5]:.2f} ns)")
    return lines, failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--hold-only"]:
        if len(arguments) != 2:
            raise SystemExit(__doc__)
        result = parse_log(arguments[1], need_clocks=False)
        print(f"hold violations: {result['hold']}")
        for path in result["hold_paths"]:
            print(f"  {path}")
        sys.exit(1 if result["hold"] else 0)

    table = None
    if arguments[:1] == ["--crossings"]:
        table = load_table(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        raise SystemExit(__doc__)

    runs = {}
    failed = 0
    for path in arguments:
        try:
            runs[path] = parse_log(path)
        except ValueError as error:
            print(f"error: {error}")
            failed += 1

    # Clocks by run
    clocks = sorted({clock for run in runs.values() for clock in run["clocks"]})
    print("clock".ljust(42) + "target".rjust(8) + "".join(f"{i + 1:>10}" for i in range(len(runs))))
    for clock in clocks:
        cells = []
        target = 0.0
        for run in runs.values():
            if clock in run["clocks"]:
                fmax, verdict, target = run["clocks"][clock]
                cells.append(f"{fmax:8.2f}{'  ' if verdict == 'PASS' else ' !'}")
                failed += verdict != "PASS"
            else:
                cells.append("missing".rjust(10))
                failed += 1
        print(clock.ljust(42) + f"{target:8.2f}" + "".join(cells))
    print("hold violations".ljust(50) + "".join(f"{run['hold']:>8}  " for run in runs.values()))
    for index, (path, run) in enumerate(runs.items()):
        print(f"run {index + 1}: {path}")
        failed += run["hold"] > 0
        for hold_path in run["hold_paths"]:
            print(f"run {index + 1}: hold violation on {hold_path}")

    # Crossings of each run against the table
    crossing_failures = set()
    if table is not None:
        for index, path in enumerate(runs):
            label = f"run {index + 1}"
            try:
                lines, failures = check_crossings(
                    table, routed_crossings(os.path.join(os.path.dirname(path), "report.json")), label)
            except ValueError as error:
                lines, failures = [], [f"{label}: {error}"]
            for line in lines + failures:
                print(line)
            if failures:
                crossing_failures.add(index)
                failed += len(failures)

    first = next(iter(runs.values()), None)
    if first:
        print("utilisation of run 1: " + ", ".join(
            f"{name} {used}/{total}" for name, (used, total) in sorted(first["utilisation"].items())))
    passed = sum(1 for index, run in enumerate(runs.values())
                 if index not in crossing_failures and run["hold"] == 0
                 and all(value[1] == "PASS" for value in run["clocks"].values()))
    print(f"{passed} passed, {len(arguments) - passed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
