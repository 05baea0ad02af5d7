#!/usr/bin/env python3
# ============================================================================
# relock_summary.py
# Verdict table of the relock runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^relock (\S+): (PASS|FAIL), (.*)$")


def judge(folder, bank):
    """Return (passed, seconds, note) for one run."""
    status_file = folder / f"{bank}.status"
    log_file = folder / f"{bank}.log"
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
    if verdict.group(1) != bank:
        return False, seconds, f"verdict of bank {verdict.group(1)}"
    if verdict.group(2) == "PASS" and status == 0:
        return True, seconds, verdict.group(3)
    return False, seconds, f"exit status {status}, {verdict.group(2)}, {verdict.group(3)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--banks", nargs="+", required=True)
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []
    passed = 0
    for bank in arguments.banks:
        ok, seconds, note = judge(arguments.build, bank)
        passed += ok
        lines.append(f"{bank:<6} {'pass' if ok else 'FAIL':<5} {seconds or '-':>6} s  {note}")
    lines += ["", f"relock: {passed} of {len(arguments.banks)} banks pass"]

    arguments.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed == len(arguments.banks) else 1


if __name__ == "__main__":
    sys.exit(main())
