#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py
# Bus domain cell counts and routed Fmax per clock
# ============================================================================

import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD")

# Instance paths of the hierarchical synthesis, in the order of the table
UNITS = (
    ("bridge", r"\.u_bridge\b"),
    ("counter front ends", r"\.(u_counter|u_code_errors)\b"),
    ("harness event sources", r"\.(u_tx_events|u_rx_events|u_lane_events)\b"),
    ("register block", r"\.u_registers\b"),
)


def statistics(path):
    text = open(path).read()
    if "Printing statistics" not in text:
        sys.exit(f"{path}: no statistics")
    return text[text.rindex("Printing statistics"):]


def count(block, kind):
    found = re.findall(r"^\s+(\d+)\s+" + kind + r"\s*$", block, re.MULTILINE)
    return int(found[-1]) if found else 0


def cells(path):
    final = statistics(path)
    final = final[final.rindex("=== "):]
    counts = {kind: count(final, kind) for kind in KINDS}
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        sys.exit(f"{path}: no LUT4 or flip-flop count")
    return counts


def units(path):
    text = statistics(path)
    blocks = re.split(r"^=== (\S+) ===$", text, flags=re.MULTILINE)
    totals = {name: dict.fromkeys(KINDS, 0) for name, _ in UNITS}
    seen = 0
    for module, block in zip(blocks[1::2], blocks[2::2]):
        if "$" not in module:
            continue
        instance = module.split("$", 1)[1]
        for name, pattern in UNITS:
            if re.search(pattern, instance):
                for kind in KINDS:
                    totals[name][kind] += count(block, kind)
                seen += 1
                break
    if seen == 0:
        sys.exit(f"{path}: no unit of the hierarchy found")
    return totals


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


def equivalent(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"]


target = float(sys.argv[1])
synth, hierarchy, route = sys.argv[2], sys.argv[3], sys.argv[4]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
# A CCU2C holds two LUT4, so LUT-equivalents are LUT4 + 2 x CCU2C.
total = cells(synth)
parts = units(hierarchy)

print(f"{'unit':24} {'LUT4':>6} {'CCU2C':>6} {'LUT-eq':>7} {'FF':>6} {'DP16KD':>7}")
for name, _ in UNITS:
    part = parts[name]
    print(f"{name:24} {part['LUT4']:6} {part['CCU2C']:6} {equivalent(part):7} "
          f"{part['TRELLIS_FF']:6} {part['DP16KD']:7}")
print(f"{'flattened design':24} {total['LUT4']:6} {total['CCU2C']:6} {equivalent(total):7} "
      f"{total['TRELLIS_FF']:6} {total['DP16KD']:7}")
print()

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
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
