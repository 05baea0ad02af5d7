#!/usr/bin/env python3
# ============================================================================
# test_reset_domains.py
# Self-test of the netlist reset domain check
# ============================================================================
"""Synthesizes the reset cases of tests/cases/reset_domains with yosys for
each value of FAULT and checks that reset_domains.py passes the clean
netlist and fails each fault with the expected violation."""

import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "reset_domains.py")
DESIGN = os.path.join(ROOT, "tests", "cases", "reset_domains", "reset_cases.sv")
SUMMARY = re.compile(r"reset_domains: (\d+) register inputs checked, (\d+) sources of other clocks "
                     r"skipped, (\d+) violations")


def synthesize(folder, fault):
    output = os.path.join(folder, f"fault_{fault}.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang -G FAULT={fault} {DESIGN} --top reset_cases; "
                    f"synth_ecp5 -nowidelut -top reset_cases -json {output}"],
                   check=True, cwd=folder)
    return output


HEADER = "id,signal,sink,source,reason\n"
NO_ROWS = None


def run(netlist, *options):
    if "--accepted" not in options:
        options = ("--accepted", NO_ROWS, *options)
    result = subprocess.run([sys.executable, CHECK, *options, netlist], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited(folder, netlist, name, change):
    design = json.load(open(netlist))
    change(design["modules"]["reset_cases"])
    path = os.path.join(folder, name)
    json.dump(design, open(path, "w"))
    return path


def unknown_cell(module):
    name = next(name for name, cell in sorted(module["cells"].items()) if cell["type"] == "LUT4")
    module["cells"][name]["type"] = "LUT5"


def main():
    failures = []
    passed = 0
    with tempfile.TemporaryDirectory() as folder:
        try:
            clean, lock, soft, memory, other, stage, kill = (synthesize(folder, fault) for fault in range(7))
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"FAIL synthesis of the test design: {error}")
            sys.exit(1)
        global NO_ROWS
        NO_ROWS = os.path.join(folder, "no_rows.csv")
        open(NO_ROWS, "w").write(HEADER)
        lock_row = os.path.join(folder, "lock_row.csv")
        open(lock_row, "w").write(HEADER + "T1,test,^plain_sink,^lock_source,test row\n")
        short = os.path.join(folder, "short.json")
        with open(short, "w") as handle:
            handle.write(open(clean).read()[:4000])

        # Clean netlist with one source of another clock and one synchronizer
        code, text = run(clean)
        summary = SUMMARY.search(text)
        if (code != 0 or not summary or int(summary[1]) == 0 or int(summary[2]) != 1 or int(summary[3]) != 0
                or "exempt causes reset_n" not in text
                or "1 sources of the same clock taken through a synchronizer" not in text):
            failures.append(f"clean netlist: expected a pass with one skipped source and one synchronizer\n{text}")
        else:
            print(f"PASS clean netlist ({summary[0]})")
            passed += 1

        # Each fault with the lines its report must hold
        faults = [
            ("source reset from a PLL-like pin into an unreset register", lock, (),
             ("causes lock", "plain_sink_TRELLIS_FF_Q.DI <- lock_source")),
            ("source reset by a register of another clock through a synchronizer", soft, (),
             ("causes soft_reset_b", "plain_sink_TRELLIS_FF_Q.DI <- soft_source")),
            ("source into the write enable of a block RAM", memory, (),
             ("causes lock", "memory.0.0 write port A.")),
            ("source into a register reset by another reset", other, (),
             ("causes lock", "other_sink_TRELLIS_FF_Q.DI <- lock_source")),
            ("source into a first stage that also drives logic", stage, (),
             ("causes lock", "flag_sync")),
            ("source cleared by a set-once flag of another clock", kill, (),
             ("causes kill_b", "plain_sink_TRELLIS_FF_Q.DI <- kill_source")),
            ("source reset by the device pin with another pin exempt", clean, ("--exempt", "other_reset_n"),
             ("causes reset_n", "exempt_sink_TRELLIS_FF_Q.DI <-", "exempt causes other_reset_n")),
        ]
        for label, netlist, options, expected in faults:
            code, text = run(netlist, *options)
            summary = SUMMARY.search(text)
            if code != 1 or not summary or int(summary[3]) != 1 or any(line not in text for line in expected):
                failures.append(f"{label}: not caught as one violation (exit {code})\n{text}")
            else:
                print(f"PASS {label} caught")
                passed += 1

        # Accepted rows
        code, text = run(lock, "--accepted", lock_row)
        if code != 0 or "1 violations accepted by row T1" not in text:
            failures.append(f"accepted row: expected a pass with one accepted violation (exit {code})\n{text}")
        else:
            print("PASS accepted row takes its violation")
            passed += 1
        code, text = run(clean, "--accepted", lock_row)
        if code != 1 or "row T1 accepts no violation" not in text:
            failures.append(f"accepted row that matches nothing: expected exit 1 (exit {code})\n{text}")
        else:
            print("PASS accepted row that matches nothing gives exit 1")
            passed += 1

        # Inputs the check cannot read
        errors = [
            ("cell of an unknown type", edited(folder, clean, "unknown.json", unknown_cell), (),
             "cell type LUT5 is not known"),
            ("exempt pin that is no input", clean, ("--exempt", "no_such_pin"), "no one-bit input"),
            ("netlist that is cut short", short, (), "error"),
            ("netlist that is missing", os.path.join(folder, "missing.json"), (), "error"),
        ]
        for label, netlist, options, expected in errors:
            code, text = run(netlist, *options)
            if code != 1 or expected not in text or SUMMARY.search(text):
                failures.append(f"{label}: expected exit 1 with '{expected}' (exit {code})\n{text}")
            else:
                print(f"PASS {label} gives exit 1")
                passed += 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    sys.exit(1 if failures or passed != 3 + len(faults) + len(errors) else 0)


if __name__ == "__main__":
    main()
