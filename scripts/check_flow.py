#!/usr/bin/env python3
# ============================================================================
# check_flow.py
# Flow settings check for synthesis and place and route
# ============================================================================

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REQUIRED = [
    ("syn/synth.tcl", r"synth_ecp5 -nowidelut\b"),
    ("mk/top.mk", r"TOP_DEVICE := --85k --package CABGA756 --speed 8$"),
]

FORBIDDEN = [r"--timing-allow-fail", r"allow-unconstrained", r"--ignore-loops",
             r"--force\b", r"--no-tmdriv"]


def main():
    errors = []
    checks = 0
    for path, pattern in REQUIRED:
        checks += 1
        text = open(os.path.join(ROOT, path)).read()
        if not re.search(pattern, text, re.M):
            errors.append(f"{path}: missing setting /{pattern}/")
    for folder in ("mk", "syn", "scripts"):
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            path = os.path.join(folder, name)
            if name == "check_flow.py" or not os.path.isfile(os.path.join(ROOT, path)):
                continue
            text = open(os.path.join(ROOT, path)).read()
            for pattern in FORBIDDEN:
                checks += 1
                if re.search(pattern, text):
                    errors.append(f"{path}: forbidden option /{pattern}/")
    for error in errors:
        print(f"error: {error}")
    print(f"{checks - len(errors)} passed, {len(errors)} failed")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
