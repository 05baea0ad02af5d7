#!/usr/bin/env python3
# ============================================================================
# line_phase_summary.py
# Verdict table of the line phase runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^line-phase (\S+) step (\d+) trim (\d+) ps: (PASS|FAIL), (.*)$")


def judge(folder, name, step):
    """Return (passed, seconds, note) for one run."""
    status_file = folder / f"step_{step}.status"
    log_file = folder / f"step_{step}.log"
    if not status_file.is_file():
        return False, None, "did not run"
    fields = status_file.read_text().split()
    if len(fields) != 2 or not re.fullmatch(r"-?\d+", fields[0]):
        return False, None, f"unparsed status '{' '.join(fields)}'"
    status, seconds = int(fields[0]), fields[1]
    if not log_file.is_file():
        return False, seconds, "no log"
    verdicts = [VERDICT.match(line) for line in log_file.read_text(errors="replace").splitlines()]
    verdicts = [match for match in verdicts if match]
    if status == 124:
        return False, seconds, "timed out"
    if len(verdicts) != 1:
        return False, seconds, f"exit status {status}, {len(verdicts)} verdict lines"
    verdict = verdicts[0]
    if verdict.group(1) != name or int(verdict.group(2)) != step:
        return False, seconds, f"verdict of {verdict.group(1)} step {verdict.group(2)}"
    if verdict.group(4) == "PASS" and status == 0:
        return True, seconds, ""
    return False, seconds, f"exit status {status}, {verdict.group(5)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--sets", nargs="+", required=True)
    parser.add_argument("--steps", type=int, required=True)
    parser.add_argument("--step-ps", type=int, required=True)
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    lines = ["step  trim ps" + "".join(f"  {name:<8} {'wall s':>6}" for name in arguments.sets)]
    notes = []
    passed = 0
    for step in range(arguments.steps):
        row = f"{step:4}  {step * arguments.step_ps:7}"
        for name in arguments.sets:
            ok, seconds, note = judge(arguments.build / name, name, step)
            passed += ok
            row += f"  {'pass' if ok else 'FAIL':<8} {seconds or '-':>6}"
            if not ok:
                notes.append(f"{name} step {step}: {note}")
        lines.append(row)
    total = arguments.steps * len(arguments.sets)
    lines += [""] + notes + ["", f"line-phase: {passed} of {total} runs pass"]

    arguments.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed == total else 1


if __name__ == "__main__":
    sys.exit(main())
