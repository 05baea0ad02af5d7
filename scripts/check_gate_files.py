#!/usr/bin/env python3
# ============================================================================
# check_gate_files.py
# The netlist smoke test reads the same models as the top-level testbench
# ============================================================================
"""Usage: check_gate_files.py [TB_LIST GATE_LIST]

Compares the file lists of the top-level testbench (tb/files.f) and of the
netlist smoke test (tb/gate/files.f) and exits with 1 unless they name the
same primitive and SDRAM models (every line under tb/models/). A model that
the RTL gains and only one list names would stop the netlist smoke build."""

import sys


def models(path):
    try:
        with open(path) as handle:
            lines = [line.split("//")[0].strip() for line in handle]
    except OSError as error:
        sys.exit(f"check_gate_files: {error}")
    found = [line for line in lines if line.startswith("tb/models/")]
    if not found:
        sys.exit(f"check_gate_files: no model in {path}")
    return found


def main():
    args = sys.argv[1:] or ["tb/files.f", "tb/gate/files.f"]
    if len(args) != 2:
        sys.exit(__doc__)
    top, gate = (models(path) for path in args)
    failed = False
    for name in sorted(set(top) - set(gate)):
        print(f"FAIL: {name} is in {args[0]} and not in {args[1]}")
        failed = True
    for name in sorted(set(gate) - set(top)):
        print(f"FAIL: {name} is in {args[1]} and not in {args[0]}")
        failed = True
    if failed:
        sys.exit(1)
    print(f"pass: {len(top)} models in both lists")


if __name__ == "__main__":
    main()
