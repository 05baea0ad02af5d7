#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py
# Bus domain cell counts and routed Fmax per clock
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
        if not found:
            sys.exit(f"{path}: no {name} count")
        counts[name] = int(found[-1])
    return counts


def fmax(path):
    found = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \(([A-Z]+)",
                       open(path).read())
    if not found:
        sys.exit(f"{path}: no Max frequency line")
    # Later reports replace earlier ones, the last is after routing
    result = {}
    for clock, frequency, verdict in found:
        result[clock] = (float(frequency), verdict)
    return result


target = float(sys.argv[1])
synth, route = sys.argv[2], sys.argv[3]

count = cells(synth)
print(f"{'LUT4':>6} {'CCU2C':>6} {'FF':>6}")
print(f"{count['LUT4']:6} {count['CCU2C']:6} {count['TRELLIS_FF']:6}")
print()

clocks = fmax(route)
if "usb_clock$TRELLIS_IO_IN" not in clocks and "usb_clock" not in clocks:
    sys.exit(f"{route}: no figure for usb_clock")

failed = False
print(f"{'clock':24} {'Fmax MHz':>9} {'target':>7}")
for clock, (frequency, verdict) in sorted(clocks.items()):
    print(f"{clock:24} {frequency:9.1f} {target:7.1f}")
    if frequency < target:
        print(f"{clock} at {frequency} MHz is below {target} MHz")
        failed = True

sys.exit(1 if failed else 0)
