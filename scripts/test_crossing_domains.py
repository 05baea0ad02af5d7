#!/usr/bin/env python3
# ============================================================================
# test_crossing_domains.py
# Self-test of the netlist clock domain check
# ============================================================================
"""Synthesizes the two-clock test design of tests/cases/crossing_domains
with yosys, checks that crossing_domains.py passes the clean netlist, and
then checks that each planted fault makes it fail."""

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "crossing_domains.py")
DESIGN = os.path.join(ROOT, "tests", "cases", "crossing_domains", "two_clocks.sv")
PADS = os.path.join(ROOT, "syn", "ecp5_pads.v")

GROUPS = """clock,period_ns,net
clock_a,10.0,^clock_a\\$TRELLIS_IO_IN$
clock_b,10.0,^clock_b\\$TRELLIS_IO_IN$
"""

MEMORY_ROW = "X1,test memory,clock_a,clock_b,^memory\\.,distributed RAM,memory,\n"
TABLE = """id,signal,source,destination,driver,synchronizer,kind,bound_ns
X2,test request,clock_a,clock_b,request,two stages,bit,
"""


def synthesize(folder, fault):
    output = os.path.join(folder, f"fault_{fault}.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang -G FAULT={fault} {PADS} {DESIGN} --top two_clocks; "
                    f"synth_ecp5 -nowidelut -top two_clocks -json {output}"],
                   check=True, cwd=folder)
    return output


def run(netlist, table):
    result = subprocess.run([sys.executable, CHECK, "--crossings", table, netlist],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def edited(folder, netlist, name, change):
    design = json.load(open(netlist))
    module = design["modules"]["two_clocks"]
    change(module)
    path = os.path.join(folder, name)
    json.dump(design, open(path, "w"))
    return path


def first_cell(module, kind):
    return next(name for name, cell in sorted(module["cells"].items()) if cell["type"] == kind)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        table_dir = os.path.join(folder, "table")
        os.mkdir(table_dir)
        write(os.path.join(table_dir, "clock_groups.csv"), GROUPS)
        table = write(os.path.join(table_dir, "crossings.csv"), TABLE + MEMORY_ROW)
        bare_dir = os.path.join(folder, "bare")
        os.mkdir(bare_dir)
        write(os.path.join(bare_dir, "clock_groups.csv"), GROUPS)
        bare = write(os.path.join(bare_dir, "crossings.csv"), TABLE)

        try:
            clean, mixed, between, pad = (synthesize(folder, fault) for fault in (0, 1, 2, 3))
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"FAIL synthesis of the test design: {error}")
            sys.exit(1)

        code, text = run(clean, table)
        if code != 0 or "0 failures" not in text or "straight crossings clock_a (clock_a) -> clock_b" not in text:
            failures.append(f"clean netlist: expected a pass\n{text}")
        else:
            print("PASS clean netlist")

        # Each fault with a word its report must contain
        faults = [
            ("logic mixing the two domains", mixed, table, "mixes clock_b"),
            ("source logic before the synchronizer", between, table, "stands between clock_a"),
            ("pad output mixing the two domains", pad, table, "u_pad.I"),
            ("two-clock RAM missing from the table", clean, bare, "memory.0.0"),
            ("cell of an unknown type", edited(folder, clean, "unknown.json", lambda module: module["cells"][
                first_cell(module, "TRELLIS_DPR16X4")].update(type="TRELLIS_RAMW")), table, "is not known"),
            ("inverter before an asynchronous reset made a gate",
             edited(folder, clean, "gate.json", lambda module: [
                 cell["parameters"].update(INIT="0101010101010111")
                 for name, cell in module["cells"].items() if name.startswith("flag_copy_TRELLIS_FF_Q_LSR")]),
             table, "stands between clock_a"),
            ("register input with no driver", edited(folder, clean, "floating.json", lambda module: module[
                "cells"][first_cell(module, "LUT4")]["port_directions"].update(Z="input")), table, "no driver"),
            ("netlist that is cut short", write(os.path.join(folder, "short.json"),
                                                open(clean).read()[:5000]), table, "error"),
            ("netlist that is missing", os.path.join(folder, "missing.json"), table, "error"),
            ("clock groups that are missing", clean, os.path.join(folder, "crossings.csv"), "error"),
        ]
        for label, netlist, fault_table, expected in faults:
            code, text = run(netlist, fault_table)
            if code == 0 or expected not in text:
                failures.append(f"{label}: not caught (exit {code})\n{text}")
            else:
                print(f"PASS {label} caught")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(faults) + 1 - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
