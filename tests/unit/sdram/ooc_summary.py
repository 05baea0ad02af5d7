#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py
# Cell counts and routed Fmax of the SDRAM controller
# ============================================================================

import argparse
import json
import re
import sys

LUT_ESTIMATE = 1500
EBR_ESTIMATE = 2


def synth_counts(path):
    text = open(path).read()
    if "Printing statistics" not in text:
        sys.exit(f"{path}: no statistics")
    final = text[text.rindex("=== sdram_controller ==="):]
    counts = {}
    for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
        found = re.findall(r"^\s+(\d+)\s+" + name + r"\s*$", final, re.MULTILINE)
        counts[name] = int(found[0]) if found else 0
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        sys.exit(f"{path}: no LUT4 or flip-flop count")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--target", action="append", default=[], help="clock=MHz")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    targets = {}
    for item in args.target:
        clock, _, frequency = item.partition("=")
        targets[clock] = float(frequency)
    if not targets:
        sys.exit("no clock targets given")

    counts = synth_counts(args.synth)
    # A CCU2C holds two LUTs and a DPR16X4 takes the LUTs of half a slice
    luts = counts["LUT4"] + 2 * counts["CCU2C"] + 2 * counts["TRELLIS_DPR16X4"]
    print(f"{'LUT4':>6} {'CCU2C':>6} {'DPR16X4':>8} {'FF':>6} {'DP16KD':>7}")
    print(f"{counts['LUT4']:6} {counts['CCU2C']:6} {counts['TRELLIS_DPR16X4']:8} "
          f"{counts['TRELLIS_FF']:6} {counts['DP16KD']:7}")
    print(f"about {luts} LUTs against the estimate of {LUT_ESTIMATE}, "
          f"{counts['DP16KD']} EBR against {EBR_ESTIMATE}")
    print()

    failed = False
    print(f"{'report':<20} {'COMB':>6} {'FF':>6} {'EBR':>4} " + " ".join(f"{c:>10}" for c in targets))
    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            print(f"{path}: no report ({error})")
            failed = True
            continue
        used = {cell: values["used"] for cell, values in report["utilization"].items()}
        fmax = {name: values["achieved"] for name, values in report["fmax"].items()}
        row = []
        for clock, target in targets.items():
            matches = [value for name, value in fmax.items() if name == clock or name.endswith("." + clock)]
            if len(matches) != 1:
                print(f"{path}: clock {clock} not found in {sorted(fmax)}")
                failed = True
                row.append(f"{'missing':>10}")
                continue
            if matches[0] < target:
                failed = True
            row.append(f"{matches[0]:>10.1f}")
        print(f"{path.split('/')[-1]:<20} {used['TRELLIS_COMB']:>6} {used['TRELLIS_FF']:>6} "
              f"{used['DP16KD']:>4} " + " ".join(row))

    targets_text = ", ".join(f"{clock} {target} MHz" for clock, target in targets.items())
    if failed:
        print(f"FAIL: a report or clock is missing, or a clock is below its target ({targets_text})")
        return 1
    print(f"PASS: every clock at or above its target ({targets_text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
