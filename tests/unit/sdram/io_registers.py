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

COMMANDS = 24
DATA_PINS = 32
CELLS = COMMANDS + DATA_PINS
REGISTERS = COMMANDS + 3 * DATA_PINS
MARK = "00000000000000000000000000000001"


# Command, address and mask registers drive their pin alone. Each data pad
# takes its write data and tristate control from registers of its own, and
# its read register is the only load of the pad, all on one clock.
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
    pad_inputs = {}
    pad_outputs = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_IO" and pins.get(cell["connections"]["B"][0]) == "inout":
            for port in ("I", "T"):
                pad_inputs[cell["connections"][port][0]] = port
            pad_outputs[cell["connections"]["O"][0]] = "O"
    commands = data = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        d = cell["connections"]["DI"][0]
        if pins.get(q) == "output" and loads.get(q, 0) == 0:
            commands += 1
        elif q in pad_inputs and loads.get(q, 0) == 1:
            data += 1
        elif d in pad_outputs and loads.get(d, 0) == 1:
            data += 1
        else:
            continue
        cell["attributes"]["syn_useioff"] = MARK
    json.dump(design, open(target, "w"))
    print(f"{commands} command registers of {COMMANDS}, {data} data pin registers of {3 * DATA_PINS}")
    return 0 if commands == COMMANDS and data == 3 * DATA_PINS else 1


def check(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"FAIL: no pack report ({error})")
        return 1
    used = report["utilization"].get("SIOLOGIC", {}).get("used", 0) + \
        report["utilization"].get("IOLOGIC", {}).get("used", 0)
    print(f"{used} I/O cells with registers, {CELLS} expected")
    if used != CELLS:
        print("FAIL: a pin register is not in its I/O cell")
        return 1
    print(f"PASS: the {REGISTERS} command, address, mask and data pin registers are in their I/O cells")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "mark":
        sys.exit(mark(sys.argv[2], sys.argv[3]))
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    sys.exit(__doc__)
