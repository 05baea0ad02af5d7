#!/usr/bin/env python3
# ============================================================================
# gate_plant.py
# LUT4 to plant a fault in, found behind a cell input
# ============================================================================
"""Walks back from one input bit of a cell of a yosys JSON netlist through
flip-flops (TRELLIS_FF, input DI) to the first LUT4 and prints its name.
Fails when the walk meets any other driver or a port."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--cell", required=True, help="cell name in efifo_top")
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    top = json.load(open(args.json))["modules"]["efifo_top"]
    cells = top["cells"]

    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = name

    if args.cell not in cells:
        sys.exit(f"gate_plant: no cell {args.cell}")
    bit = cells[args.cell]["connections"][args.port][0]
    path = [args.cell]
    for _ in range(8):
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"gate_plant: bit {bit} has no cell driver after {' <- '.join(path)}")
        path.append(driver)
        kind = cells[driver]["type"]
        if kind == "LUT4":
            print(driver)
            print(" <- ".join(path), file=sys.stderr)
            return
        if kind != "TRELLIS_FF":
            sys.exit(f"gate_plant: {driver} is a {kind}")
        bit = cells[driver]["connections"]["DI"][0]
    sys.exit("gate_plant: no LUT4 within eight flip-flops")


if __name__ == "__main__":
    main()
