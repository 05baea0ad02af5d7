#!/usr/bin/env python3
# ============================================================================
# gate_verdict.py
# Verdict of a gate-level smoke run from its log
# ============================================================================
"""A clean run passes only with exit status 0, a test verdict with checks
and none failed, and a comparison line with samples, lane changes, no
mismatch and no sampling race. A planted run passes only when it ended with
both lines printed, a non-zero status and at least one mismatch, so a crash
or a time-out is never taken for the expected failure."""

import argparse
import re
import sys

VERDICT = re.compile(r"^(\d+) passed, (\d+) failed$")
COMPARE = re.compile(r"^GATE  compared (\d+) transmit/SDRAM samples and (\d+) bridge samples, "
                     r"(\d+) lane changes, (\d+) mismatches \((\d+) transmit/SDRAM, (\d+) bridge\), "
                     r"(\d+) sampling races$")
FIRST = re.compile(r"^GATE  first mismatch at (\d+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--expect", required=True, choices=["pass", "fail"])
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"gate-smoke: FAIL, no log: {error}")

    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    compares = [COMPARE.match(line) for line in lines if COMPARE.match(line)]
    firsts = [FIRST.match(line) for line in lines if FIRST.match(line)]

    problems = []
    if not verdicts:
        problems.append("no test verdict line")
    if len(compares) != 1:
        problems.append(f"{len(compares)} comparison lines, 1 expected")

    if args.expect == "pass":
        if args.status != 0:
            problems.append(f"exit status {args.status}")
        if verdicts:
            passed, failed = map(int, verdicts[-1].groups())
            if failed or not passed:
                problems.append(f"test verdict {passed} passed, {failed} failed")
        if len(compares) == 1:
            grid, bridge, toggles, mismatches, _, _, races = map(int, compares[0].groups())
            if mismatches or races:
                problems.append(f"{mismatches} mismatches and {races} sampling races")
            if not grid or not bridge or not toggles:
                problems.append("comparison not exercised")
        if problems:
            sys.exit("gate-smoke: FAIL, " + "; ".join(problems))
        print(f"gate-smoke: pass, {verdicts[-1].group(0)}, {grid} + {bridge} samples equal")
        return

    # Planted fault: the run must end with its report and fail on the pins
    if args.status == 0:
        problems.append("exit status 0")
    if len(compares) == 1 and int(compares[0].group(4)) == 0:
        problems.append("no mismatch")
    if problems:
        sys.exit("gate-smoke-planted: FAIL, the fault was not reported: " + "; ".join(problems))
    passed, failed = map(int, verdicts[-1].groups())
    first = firsts[0].group(1) if firsts else "unknown"
    print(f"gate-smoke-planted: failed as expected, {compares[0].group(4)} mismatches from "
          f"{first} ps, test verdict {passed} passed, {failed} failed, status {args.status}")


if __name__ == "__main__":
    main()
