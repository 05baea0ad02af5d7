#!/usr/bin/env python3
# ============================================================================
# timing_summary.py
# Lane cell counts and routed Fmax against the target
# ============================================================================

import re
import sys


def cells(path):
    text = open(path).read()
    if "Printing statistics" not in text:
        sys.exit(f"{path}: no statistics")
    final = text[text.rindex("Printing statistics"):]
    counts = {}
    for name in ("LUT4", "CCU2C", "TRELLIS_FF"):
        found = re.findall(r"^\s+(\d+)\s+" + name + r"\s*$", final, re.MULTILINE)
        # A design without carry chains has no CCU2C line
        if not found and name != "CCU2C":
            sys.exit(f"{path}: no {name} count")
        counts[name] = int(found[-1]) if found else 0
    return counts


def fmax(path):
    found = re.findall(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz", open(path).read())
    if not found:
        sys.exit(f"{path}: no Max frequency line")
    # The last report is the one after routing
    return found[-1][0], float(found[-1][1])


target = float(sys.argv[1])
failed = False
print(f"{'unit':10} {'LUT4':>6} {'CCU2C':>6} {'LUT eq.':>8} {'FF':>6} {'Fmax MHz':>9}")
for synth, route in zip(sys.argv[2::2], sys.argv[3::2]):
    unit = re.sub(r"^synth_|\.log$", "", synth.split("/")[-1])
    count = cells(synth)
    clock, frequency = fmax(route)
    equivalent = count["LUT4"] + 2 * count["CCU2C"]
    print(f"{unit:10} {count['LUT4']:6} {count['CCU2C']:6} {equivalent:8} "
          f"{count['TRELLIS_FF']:6} {frequency:9.1f}")
    if frequency < target:
        print(f"{unit}: {clock} at {frequency} MHz is below {target} MHz")
        failed = True

sys.exit(1 if failed else 0)
