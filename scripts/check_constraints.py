#!/usr/bin/env python3
# ============================================================================
# check_constraints.py
# Pin plan and clock constraint consistency check
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clock plan frequencies by net or port name
CLOCK_RULES = [
    (r"rx_clock$|\.eclk$",                                            250.0),
    (r"^rx_sclk\[|^tx_sclk\[|^sdram_core_clock$|^right_clocks\[3\]$", 125.0),
    (r"^reference_clock_",                                           125.0),
    (r"word_clock",                                                   50.0),
    (r"^usb_clock$",                                                  60.0),
]

REQUIRED_CLOCKS = [
    "host_rx_clock", "line_rx_clock", "reference_clock_left",
    "reference_clock_right", "usb_clock", "tx_word_clock",
    "rx_word_clock[0]", "rx_word_clock[1]", "rx_sclk[0]", "rx_sclk[1]",
    "tx_sclk[0]", "tx_sclk[1]", "sdram_core_clock", "right_clocks[3]",
]


def fail(errors):
    for error in errors:
        print(f"error: {error}")
    print(f"0 passed, {len(errors)} failed")
    sys.exit(1)


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module efifo_top"):text.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\b([^,;]*?)\b(\w+)\s*(?=,|$)", header, re.M):
        width = re.search(r"\[(\d+):(\d+)\]", match.group(2))
        name = match.group(3)
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            ports += [f"{name}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def main():
    errors = []
    checks = 0

    # Generated files up to date
    with tempfile.TemporaryDirectory() as folder:
        lpf = os.path.join(folder, "pins.lpf")
        table = os.path.join(folder, "pin_plan.inc.rst")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/pin_plan.py"),
                                 "--lpf", lpf, "--table", table],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail([f"pin_plan.py failed: {result.stdout}{result.stderr}"])
        for generated, committed in ((lpf, "constraints/pins.lpf"),
                                     (table, "doc/pin_plan.inc.rst")):
            checks += 1
            if open(generated).read() != open(os.path.join(ROOT, committed)).read():
                errors.append(f"{committed} differs from the output of scripts/pin_plan.py")

    # Crossing table of the specification up to date
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "crossings.inc.rst")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/crossing_table.py"), table],
                                capture_output=True, text=True)
        checks += 1
        if result.returncode != 0:
            errors.append(f"crossing_table.py failed: {result.stdout}{result.stderr}")
        elif open(table).read() != open(os.path.join(ROOT, "doc/crossings.inc.rst")).read():
            errors.append("doc/crossings.inc.rst differs from the output of scripts/crossing_table.py")

    # Every port placed with an I/O standard
    pins = open(os.path.join(ROOT, "constraints/pins.lpf")).read()
    located = set(re.findall(r'LOCATE COMP "([^"]+)"', pins))
    buffered = set(re.findall(r'IOBUF PORT\s+"([^"]+)"\s+IO_TYPE=', pins))
    ports = top_ports(os.path.join(ROOT, "rtl/top/efifo_top.sv"))
    if len(ports) < 100:
        errors.append(f"only {len(ports)} top-level ports parsed")
    for port in ports:
        checks += 1
        if port not in located:
            errors.append(f"{port} has no LOCATE")
        if port not in buffered:
            errors.append(f"{port} has no IO_TYPE")
    for name in located - set(ports):
        errors.append(f"LOCATE for unknown port {name}")

    # Clock frequencies
    timing = open(os.path.join(ROOT, "constraints/timing.lpf")).read()
    found = {}
    for line in timing.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET)\s+"([^"]+)"\s+([0-9.]+) MHz;', line)
        if not match:
            errors.append(f"timing.lpf: unparsed line: {line}")
            continue
        found[match.group(2)] = float(match.group(3))
    for name, value in found.items():
        checks += 1
        rules = [freq for pattern, freq in CLOCK_RULES if re.search(pattern, name)]
        if not rules:
            errors.append(f"timing.lpf: {name} matches no clock of the clock plan")
        elif abs(rules[0] - value) > 1e-6:
            errors.append(f"timing.lpf: {name} at {value} MHz, clock plan says {rules[0]} MHz")
    for name in REQUIRED_CLOCKS:
        checks += 1
        if name not in found:
            errors.append(f"timing.lpf: {name} not constrained")

    if errors:
        fail(errors)
    print(f"{checks} passed, 0 failed")


if __name__ == "__main__":
    main()
