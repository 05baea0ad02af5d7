#!/usr/bin/env python3
# ============================================================================
# pins_summary.py
# Bridge I/O registers and routed pin paths
# ============================================================================

import json
import re
import sys

# Registers that must sit in I/O cells: eight data pins, each with its input
# and output register, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n and
# usb_siwu_n
IO_CELLS = 14

# Interface budget less the clock insertion delay, which nextpnr does not
# report (Elasticity Subsystem Interface, section 2.2)
INPUT_BUDGET = 9.52
OUTPUT_BUDGET = 7.67

log_path, report_path = sys.argv[1], sys.argv[2]
log = open(log_path).read()

used = re.findall(r"SIOLOGIC:\s+(\d+)/\s*\d+", log)
if not used:
    sys.exit(f"{log_path}: no SIOLOGIC utilisation line")
packed = int(used[-1])
print(f"I/O cells with registers: {packed} (expected {IO_CELLS})")

report = json.load(open(report_path))
paths = {}
for path in report["critical_paths"]:
    if "<async>" in (path["from"], path["to"]):
        paths[path["from"] == "<async>"] = path
if set(paths) != {True, False}:
    sys.exit(f"{report_path}: no input or output path")


def describe(path):
    total = sum(step["delay"] for step in path["path"])
    cells = [step for step in path["path"] if step["type"] == "logic"]
    start = path["path"][0]["from"]["cell"]
    end = path["path"][-1]["to"]["cell"]
    return total, len(cells), start, end


failed = packed != IO_CELLS
for is_input, budget in ((True, INPUT_BUDGET), (False, OUTPUT_BUDGET)):
    total, levels, start, end = describe(paths[is_input])
    kind = "input " if is_input else "output"
    print(f"{kind} path {total:5.2f} ns, {levels} LUT, {start} to {end}, budget {budget} ns "
          f"{'plus' if is_input else 'less'} the clock insertion delay")
    if total > budget:
        print(f"{kind} path exceeds {budget} ns")
        failed = True

sys.exit(1 if failed else 0)
