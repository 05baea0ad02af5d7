#!/usr/bin/env python3
# ============================================================================
# check_report.py
# Resource and Fmax summary of nextpnr reports
# ============================================================================
import json
import sys


def main(argv):
    if "--" not in argv:
        sys.exit("usage: check_report.py TARGET_MHZ CLOCK... -- REPORT...")
    split = argv.index("--")
    target = float(argv[1])
    clocks = argv[2:split]
    reports = argv[split + 1:]
    if not clocks or not reports:
        sys.exit("no clocks or no reports given")

    failed = False
    print(f"{'report':<28} {'LUT4':>7} {'FF':>7} {'EBR':>5} " +
          " ".join(f"{clock:>10}" for clock in clocks))
    for path in reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"{path}: no report ({error})")
            failed = True
            continue
        used = {cell: values["used"] for cell, values in report["utilization"].items()}
        fmax = {name: values["achieved"] for name, values in report["fmax"].items()}
        row = []
        for clock in clocks:
            # nextpnr names a clock after its net, which may carry a prefix
            matches = [value for name, value in fmax.items() if name == clock or name.endswith("." + clock)]
            if len(matches) != 1:
                print(f"{path}: clock {clock} not found in {sorted(fmax)}")
                failed = True
                row.append(f"{'missing':>10}")
                continue
            if matches[0] < target:
                failed = True
            row.append(f"{matches[0]:>10.1f}")
        print(f"{path.split('/')[-1]:<28} {used['TRELLIS_COMB']:>7} {used['TRELLIS_FF']:>7} "
              f"{used['DP16KD']:>5} " + " ".join(row))

    if failed:
        print(f"FAIL: a clock is missing or below {target} MHz")
        return 1
    print(f"PASS: every clock at or above {target} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
