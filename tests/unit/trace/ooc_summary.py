#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py
# Trace unit cell counts and routed Fmax per clock
# ============================================================================
"""Usage: ooc_summary.py REPORT CLOCK=MHZ..."""
import json
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    path = argv[1]
    targets = {}
    for item in argv[2:]:
        name, _, value = item.partition("=")
        if not value:
            sys.exit(f"target {item} is not CLOCK=MHZ")
        targets[name] = float(value)

    # A missing or unreadable report fails like a missed target
    try:
        with open(path) as handle:
            report = json.load(handle)
        utilization = report["utilization"]
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: no usable report {path} ({error})")
        return 1

    print(f"{'cell':14} {'used':>7}")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        used = utilization.get(cell, {}).get("used", 0)
        print(f"{cell:14} {used:7}")
    print()

    failed = False
    print(f"{'clock':14} {'Fmax MHz':>9} {'target':>7}")
    for clock, target in targets.items():
        # nextpnr names a clock after its net, which may carry a prefix
        matches = [values["achieved"] for name, values in fmax.items()
                   if name == clock or name.endswith("." + clock) or name.startswith(clock + "$")]
        if len(matches) != 1:
            print(f"{clock:14} {'missing':>9} {target:7.1f}   clocks in the report: {sorted(fmax)}")
            failed = True
            continue
        verdict = "" if matches[0] >= target else "   below target"
        print(f"{clock:14} {matches[0]:9.1f} {target:7.1f}{verdict}")
        if matches[0] < target:
            failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
