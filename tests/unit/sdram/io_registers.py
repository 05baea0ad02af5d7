#!/usr/bin/env python3
# ============================================================================
# io_registers.py
# Marks the SDRAM pin registers for the I/O cells
# ============================================================================
"""Usage:
  io_registers.py mark NETLIST_IN NETLIST_OUT
  io_registers.py check PACK_REPORT
"""

import json
import sys

OUTPUTS = 24
INPUTS = 32
MARK = "00000000000000000000000000000001"


# Command, address and mask registers drive their pin alone. The read
# capture register is the only load of its data pin. The write data stay in
# the fabric, because an ECP5 I/O cell has one clock for both directions and
# the capture register takes the 90 degree clock.
def mark(source, target):
    design = json.load(open(source))
    module = design["modules"]["sdram_io_harness"]
    pins = {}
    for name, port in module["ports"].items():
        if name.startswith("sdram_"):
            for bit in port["bits"]:
                pins[bit] = port["direction"]
    loads = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1
    outputs = inputs = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        d = cell["connections"]["DI"][0]
        if pins.get(q) == "output" and loads.get(q, 0) == 0:
            cell["attributes"]["syn_useioff"] = MARK
            outputs += 1
        elif pins.get(d) == "inout" and loads.get(d, 0) == 1:
            cell["attributes"]["syn_useioff"] = MARK
            inputs += 1
    json.dump(design, open(target, "w"))
    print(f"{outputs} output registers of {OUTPUTS}, {inputs} read capture registers of {INPUTS}")
    return 0 if outputs == OUTPUTS and inputs == INPUTS else 1


def check(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"FAIL: no pack report ({error})")
        return 1
    used = report["utilization"].get("SIOLOGIC", {}).get("used", 0) + \
        report["utilization"].get("IOLOGIC", {}).get("used", 0)
    print(f"{used} registers packed into I/O cells, {OUTPUTS + INPUTS} expected")
    if used != OUTPUTS + INPUTS:
        print("FAIL: a pin register is not in its I/O cell")
        return 1
    print("PASS: every command, address, mask and read capture register is in its I/O cell")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "mark":
        sys.exit(mark(sys.argv[2], sys.argv[3]))
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    sys.exit(__doc__)
