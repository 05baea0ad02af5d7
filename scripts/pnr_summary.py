#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py
# Clock, crossing and utilisation summary of nextpnr runs
# ============================================================================
"""Usage: pnr_summary.py ROUTE.log [ROUTE.log ...]

Reads the final timing block of each routed run and prints one table of
clocks by run, and checks every routed clock-crossing path against one period
of its destination clock. Fails when a run did not finish, when a report
section is missing, when any clock misses its target or a crossing its
bound."""

import re
import sys

FREQUENCY = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': "
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING = re.compile(r"^Info: Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+)\s*: ([0-9.]+) ns")
UTILISATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def parse(path):
    text = open(path, errors="replace").read().splitlines()
    if not any("Program finished normally" in line for line in text):
        raise ValueError(f"{path}: run did not finish")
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
    if len(blocks) < 2:
        raise ValueError(f"{path}: no routed timing block")
    crossings = {}
    for line in text:
        match = CROSSING.match(line)
        if match:
            crossings[(match.group(1), match.group(2))] = float(match.group(3))
    utilisation = {}
    for line in text:
        match = UTILISATION.match(line)
        if match:
            utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "TRELLIS_COMB" not in utilisation:
        raise ValueError(f"{path}: no utilisation section")
    return blocks[-1], crossings, utilisation


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    runs = {}
    failed = 0
    for path in sys.argv[1:]:
        try:
            runs[path] = parse(path)
        except ValueError as error:
            print(f"error: {error}")
            failed += 1
    clocks = sorted({clock for clocks, _, _ in runs.values() for clock in clocks})
    print("clock".ljust(42) + "target".rjust(8) + "".join(f"{i + 1:>10}" for i in range(len(runs))))
    for clock in clocks:
        cells = []
        target = 0.0
        for clocks, _, _ in runs.values():
            if clock in clocks:
                fmax, verdict, target = clocks[clock]
                cells.append(f"{fmax:8.2f}{'  ' if verdict == 'PASS' else ' !'}")
                failed += verdict != "PASS"
            else:
                cells.append("missing".rjust(10))
                failed += 1
        print(clock.ljust(42) + f"{target:8.2f}" + "".join(cells))
    for index, path in enumerate(runs):
        print(f"run {index + 1}: {path}")
    # Crossings: every routed path between two clocks within one period of
    # the destination clock, the bound of the clock-crossing list
    crossing_failures = set()
    for index, (clocks, crossings, _) in enumerate(runs.values()):
        checked = 0
        for (source, destination), delay in sorted(crossings.items()):
            if source == "<async>":
                continue
            source_clock = source.split(" ", 1)[1]
            destination_clock = destination.split(" ", 1)[1]
            if source_clock == destination_clock:
                continue
            if destination_clock not in clocks:
                print(f"run {index + 1}: crossing into unknown clock {destination_clock}")
                failed += 1
                crossing_failures.add(index)
                continue
            bound = 1000.0 / clocks[destination_clock][2]
            checked += 1
            if delay > bound:
                print(f"run {index + 1}: crossing {source_clock} -> {destination_clock} "
                      f"{delay:.2f} ns exceeds {bound:.2f} ns")
                failed += 1
                crossing_failures.add(index)
        if checked == 0:
            print(f"run {index + 1}: no clock crossing found in the report")
            failed += 1
            crossing_failures.add(index)
        else:
            print(f"run {index + 1}: {checked} clock crossings within one destination period")

    first = next(iter(runs.values()), None)
    if first:
        print("utilisation of run 1: " + ", ".join(
            f"{name} {used}/{total}" for name, (used, total) in sorted(first[2].items())))
    passed = sum(1 for index, (clocks, _, _) in enumerate(runs.values())
                 if index not in crossing_failures and all(v[1] == "PASS" for v in clocks.values()))
    print(f"{passed} passed, {len(sys.argv) - 1 - passed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
