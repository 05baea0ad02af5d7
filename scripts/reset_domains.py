#!/usr/bin/env python3
# ============================================================================
# reset_domains.py
# Reset domains of every register input in a netlist
# ============================================================================
"""Usage: reset_domains.py [--exempt PIN] [--examples N] [--accepted TABLE] NETLIST.json

Reads a yosys JSON netlist mapped by synth_ecp5 -nowidelut and fails when a
register input reads a register of the same clock that is cleared
asynchronously by a reset that does not clear the reading register. Such a
source can change inside the setup and hold window of the reader at a time
unrelated to the clock, so the bits of a count, its Gray copy or the write
enables of several RAMs can take different values.

Registers are TRELLIS_FF (the I/O flip-flops among them), the write ports of
DP16KD (CLKA or CLKB with CE, WE, CS, AD and DI of the port, no reset) and
TRELLIS_DPR16X4 (WCK with WRE, WAD and DI, no reset), IDDRX2F and ODDRX2F
(SCLK, reset RST). Two registers are of the same clock exactly when
crossing_domains.py gives them the same domain.

A TRELLIS_FF is reset asynchronously when SRMODE is ASYNC and LSR is not
constant. With SRMODE LSR_OVER_CE its LSR is a synchronous input and is
walked like its data.

The causes of an asynchronous reset, relative to the clock C of its register,
are found by walking back from the reset net through logic. A flip-flop with
an asynchronous reset is passed through into its own reset net. A flip-flop
of another clock is a cause as well, since it can assert the reset at its
own edges, and a flip-flop of C without an asynchronous reset adds
nothing. Every other driver, a pin or a PLL LOCK among them, is a
cause named by its net.

The cone of every input of a register R other than its clock and its
asynchronous reset is walked back to its source registers. A source S of the
clock of R with an asynchronous reset is a violation when the causes of S,
less the exempt pins, are not all causes of R. Sources of another clock are
counted as skipped. So is a source of the same clock that drives the first
stage of a synchronizer: a flip-flop that loads on every edge, whose data
input is the source itself with no logic between, and whose output drives
nothing but the data inputs of such flip-flops of the same clock. Skipped sources and violations are counted as pairs of
reading register and source register.

A violation that a row of the accepted table (constraints/reset_crossings.csv
unless --accepted is given) matches is reported as accepted, with the row,
and a row that matches no violation is an error.

The exempt pin (reset_n unless --exempt is given) clears every count,
pointer and flag of the design, so no state that reads a register left
unreset by it outlives it."""

import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossing_domains import (CARRY_INPUTS, CLOCK_OUTPUTS, CLOCK_PINS, LOGIC, TABLE,  # noqa: E402
                              UNCLOCKED_SINKS, UNCLOCKED_SOURCES, Domains, Netlist,
                              clocked_pins, inverter_of, load_table)

ACCEPTED = os.path.join(os.path.dirname(TABLE), "reset_crossings.csv")

KNOWN = set(CLOCK_PINS) | set(UNCLOCKED_SINKS) | LOGIC | {"$scopeinfo"}
RAM_PORT = re.compile(r"(?:CE|WE)([AB])$|(?:CS|AD|DI)([AB])\d+$")


def constant(bit):
    return not isinstance(bit, int)


def prefix(name):
    """The instance path of a cell name, without its memory bit suffix."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    while len(parts) > 1 and parts[-1].isdigit():
        parts.pop()
    return ".".join(parts[:-1]) or "(top)"


def collapsed(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
class Register:
    __slots__ = ("name", "clock", "reset", "inputs", "label")

    def __init__(self, name, clock, reset, inputs, label):
        self.name = name
        self.clock = clock
        self.reset = reset
        self.inputs = inputs
        self.label = label


def async_reset(cell):
    """The asynchronous reset net of a cell, or None."""
    kind = cell["type"]
    connections = cell["connections"]
    if kind == "TRELLIS_FF":
        bit = connections.get("LSR", ["0"])[0]
        if cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC" and not constant(bit):
            return bit
        return None
    if kind in ("IDDRX2F", "ODDRX2F"):
        bit = connections.get("RST", ["0"])[0]
        return None if constant(bit) else bit
    return None


def registers_of(netlist, domains, name, cell):
    """The registers of one clocked cell as (output key, Register)."""
    kind = cell["type"]
    connections = cell["connections"]

    def clock(pin):
        bits = connections.get(pin)
        if not bits or constant(bits[0]):
            raise ValueError(f"{name}: clock {pin} is not connected")
        return domains.of(bits[0])

    def pins(names):
        return [(pin, bit) for pin in names for bit in connections.get(pin, []) if not constant(bit)]

    if kind == "TRELLIS_FF":
        reset = async_reset(cell)
        inputs = [pin for pin in clocked_pins(cell) if cell["port_directions"][pin] == "input"
                  and not (pin == "LSR" and reset is not None)]
        return [("Q", Register(name, clock("CLK"), reset, pins(inputs), name))]
    if kind in ("IDDRX2F", "ODDRX2F"):
        inputs = [pin for pin, direction in cell["port_directions"].items()
                  if direction == "input" and pin not in CLOCK_PINS[kind] and pin != "RST"]
        return [("Q", Register(name, clock("SCLK"), async_reset(cell), pins(inputs), name))]
    if kind == "TRELLIS_DPR16X4":
        return [("DO", Register(name, clock("WCK"), None, pins(("WRE", "WAD", "DI")), name))]
    if kind == "DP16KD":
        found = []
        for port in "AB":
            if all(constant(bit) and bit != "1" for bit in connections.get(f"WE{port}", ["0"])):
                continue
            inputs = [pin for pin in connections if (match := RAM_PORT.match(pin)) and port in match.groups()]
            found.append((port, Register(name, clock(f"CLK{port}"), None, pins(inputs),
                                         f"{name} write port {port}")))
        return found
    return []


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def walk(start, expand, memo, loops):
    """Union of the leaves behind a net, walked without recursion. expand
    gives the leaves of a net and the nets behind it."""
    stack = [(start, False)]
    active = set()
    while stack:
        node, expanded = stack.pop()
        if node in memo:
            continue
        leaves, behind = expand(node)
        if not behind:
            memo[node] = leaves
            continue
        if not expanded:
            if node in active:
                loops.append(node)
                memo[node] = leaves
                continue
            active.add(node)
            stack.append((node, True))
            stack.extend((other, False) for other in behind if other not in memo)
            continue
        active.discard(node)
        merged = set(leaves)
        for other in behind:
            merged.update(memo.get(other, ()))
        memo[node] = frozenset(merged)
    return memo[start]


def logic_inputs(netlist, name, pin):
    cell = netlist.cells[name]
    if cell["type"] == "CCU2C":
        pins = CARRY_INPUTS[pin]
    else:
        pins = [p for p, direction in cell["port_directions"].items() if direction == "input"]
    return [bit for p in pins for bit in cell["connections"].get(p, []) if not constant(bit)]


class Check:
    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.errors = []
        self.registers = {}
        self.output = {}
        for name, cell in sorted(netlist.cells.items()):
            if cell["type"] not in KNOWN:
                raise ValueError(f"{name}: cell type {cell['type']} is not known")
            for key, register in registers_of(netlist, domains, name, cell):
                self.registers[(name, key)] = register
        for (name, key), register in self.registers.items():
            cell = netlist.cells[name]
            if key == "Q":
                for pin, direction in cell["port_directions"].items():
                    if direction == "output":
                        self.output.update((bit, register) for bit in cell["connections"][pin])
        self.users = {}
        for name, cell in netlist.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    for bit in cell["connections"].get(pin, []):
                        self.users.setdefault(bit, []).append((name, pin))
        self.sources_memo = {}
        self.causes_memo = {}
        self.loops = []

    def loads_always(self, name):
        cell = self.netlist.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return False
        mux = cell["parameters"].get("CEMUX", "CE").strip()
        enable = cell["connections"].get("CE", ["1"])[0]
        return mux == "1" or constant(enable) and enable == ("0" if mux == "INV" else "1")

    def synchronizer_stage(self, register, pin, bit):
        """True when the input is the first stage of a synchronizer fed by
        its source register directly."""
        found = self.netlist.driver.get(bit)
        if pin != "DI" or found is None or self.netlist.cells[found[0]]["type"] != "TRELLIS_FF":
            return False
        if not self.loads_always(register.name):
            return False
        users = self.users.get(self.netlist.bit(register.name, "Q"), [])
        return bool(users) and all(
            user_pin == "DI" and self.loads_always(user)
            and self.domains.of(self.netlist.bit(user, "CLK")) == register.clock
            for user, user_pin in users)

    def driver(self, bit):
        if bit in self.netlist.driver:
            return self.netlist.driver[bit]
        if bit not in self.netlist.inputs:
            self.errors.append(f"net {self.netlist.name(bit)} has no driver")
        return None

    # Source registers behind a net
    def expand_sources(self, bit):
        found = self.driver(bit)
        if found is None:
            return frozenset(), ()
        name, pin, _ = found
        kind = self.netlist.cells[name]["type"]
        if kind in LOGIC:
            return frozenset(), logic_inputs(self.netlist, name, pin)
        if kind == "TRELLIS_DPR16X4":
            cell = self.netlist.cells[name]
            address = [b for b in cell["connections"]["RAD"] if not constant(b)]
            return frozenset([self.registers[(name, "DO")]]), address
        if (kind, pin) in UNCLOCKED_SOURCES or (kind, pin) in CLOCK_OUTPUTS:
            return frozenset(), ()
        if kind == "DP16KD":
            port = pin[2] if pin.startswith("DO") else None
            clock_pin = clocked_pins(self.netlist.cells[name]).get(pin)
            if port is None or clock_pin is None:
                raise ValueError(f"output {pin} of {kind} {name} is not known")
            return frozenset([("read", name, port, self.domains.of(self.netlist.bit(name, clock_pin)))]), ()
        register = self.output.get(bit)
        if register is None:
            raise ValueError(f"output {pin} of {kind} {name} is not known")
        return frozenset([register]), ()

    def sources(self, bit):
        found = walk(bit, self.expand_sources, self.sources_memo, self.loops)
        while self.loops:
            self.errors.append(f"combinational loop through net {self.netlist.name(self.loops.pop())}")
        return found

    # Asynchronous causes of a reset net relative to a clock
    def causes(self, register):
        """Walked once for each reset net and clock with a set of nets seen,
        because a flop can be reset through logic from its own output."""
        if register.reset is None:
            return frozenset()
        key = (register.reset, register.clock)
        if key in self.causes_memo:
            return self.causes_memo[key]
        found = set()
        seen = {register.reset}
        queue = [register.reset]
        while queue:
            bit = queue.pop()
            behind = []
            driver = self.driver(bit)
            if driver is None:
                found.add(bit)
                continue
            name, pin, _ = driver
            cell = self.netlist.cells[name]
            if cell["type"] in LOGIC:
                behind = logic_inputs(self.netlist, name, pin)
            elif cell["type"] == "TRELLIS_FF":
                reset = async_reset(cell)
                if reset is not None:
                    behind = [reset]
                if self.domains.of(self.netlist.bit(name, "CLK")) != register.clock:
                    found.add(bit)
            else:
                found.add(bit)
            for other in behind:
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        self.causes_memo[key] = frozenset(found)
        return self.causes_memo[key]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(netlist, domains, exempt):
    run = Check(netlist, domains)
    inputs = 0
    skipped = set()
    synchronized = set()
    violations = {}
    for register in run.registers.values():
        own = run.causes(register)
        for pin, bit in register.inputs:
            inputs += 1
            for source in run.sources(bit):
                if isinstance(source, tuple):
                    if source[3] != register.clock:
                        skipped.add((register.label, source[1] + " read port " + source[2]))
                    continue
                if source.clock != register.clock:
                    skipped.add((register.label, source.name))
                    continue
                if source.reset is None:
                    continue
                extra = run.causes(source) - exempt - own
                if extra and run.synchronizer_stage(register, pin, bit):
                    synchronized.add((register.label, source.name))
                elif extra:
                    violations.setdefault((register.label, source.name), (register, pin, source, extra))
    return run, inputs, skipped, synchronized, violations


def report(netlist, violations, examples):
    groups = {}
    resets = {}
    for _, (sink, pin, source, extra) in sorted(violations.items(), key=lambda item: item[0]):
        reset = collapsed(netlist.name(inverter_of(netlist, source.reset) or source.reset))
        causes = ", ".join(sorted({collapsed(netlist.name(bit)) for bit in extra}))
        key = (reset, collapsed(prefix(sink.name)), collapsed(prefix(source.name)))
        group = groups.setdefault(key, {"count": 0, "nets": set(), "causes": set(), "examples": []})
        group["count"] += 1
        group["nets"].add(source.reset)
        group["causes"].add(causes)
        if len(group["examples"]) < examples:
            group["examples"].append(f"{sink.label}.{pin} <- {source.name}")
        resets[(reset, causes)] = resets.get((reset, causes), 0) + 1

    # Totals by source reset
    for (reset, causes), count in sorted(resets.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:>6} violations from sources reset by {reset}, causes {causes}")

    # Groups by source reset, sink and source
    for (reset, sink, source), group in sorted(groups.items(), key=lambda item: (-item[1]["count"], item[0])):
        print(f"FAIL {group['count']:>6} {sink} <- {source}")
        print(f"       source reset {reset} ({len(group['nets'])} nets), "
              f"causes {'; '.join(sorted(group['causes']))}")
        for example in group["examples"]:
            print(f"         {example}")
    return len(groups)


# ----------------------------------------------------------------------------
# Main
def load_accepted(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if not all(row.get(field) for field in ("id", "sink", "source", "reason")):
            raise ValueError(f"{path}: row {row} lacks a field")
        rows.append((row["id"], re.compile(row["sink"]), re.compile(row["source"])))
    return rows


def accept(violations, rows):
    """Violations that no row accepts, and the count that each row accepts."""
    counts = {name: 0 for name, _, _ in rows}
    left = {}
    for key, violation in violations.items():
        register, _, source, _ = violation
        for name, sink, origin in rows:
            if sink.search(register.name) and origin.search(source.name):
                counts[name] += 1
                break
        else:
            left[key] = violation
    return left, counts


# ----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    exempt_pins = []
    examples = 3
    accepted_path = ACCEPTED
    while arguments[:1] in (["--exempt"], ["--examples"], ["--accepted"]) and len(arguments) >= 2:
        if arguments[0] == "--exempt":
            exempt_pins.append(arguments[1])
        elif arguments[0] == "--accepted":
            accepted_path = arguments[1]
        else:
            examples = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 1:
        raise SystemExit(__doc__)
    exempt_pins = exempt_pins or ["reset_n"]

    start = time.monotonic()
    try:
        groups, _ = load_table(TABLE)
        netlist = Netlist(arguments[0])
        domains = Domains(netlist, groups)
        exempt = set()
        for pin in exempt_pins:
            port = netlist.ports.get(pin)
            if port is None or port["direction"] != "input" or len(port["bits"]) != 1:
                raise ValueError(f"exempt pin {pin} is no one-bit input of the top level")
            exempt.add(port["bits"][0])
        rows = load_accepted(accepted_path)
        run, inputs, skipped, synchronized, violations = check(netlist, domains, exempt)
        violations, accepted = accept(violations, rows)
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        sys.exit(1)

    print(f"reset_domains: {arguments[0]}")
    groups = report(netlist, violations, examples)
    for error in sorted(set(run.errors)):
        print(f"error: {error}")
    if inputs == 0:
        run.errors.append("no register input")
        print("error: no register input, so the netlist cannot have been read right")
    print(f"reset_domains: {inputs} register inputs checked, {len(skipped)} sources of other clocks "
          f"skipped, {len(violations)} violations")
    print(f"reset_domains: {len(synchronized)} sources of the same clock taken through a synchronizer")
    for name, count in accepted.items():
        print(f"reset_domains: {count} violations accepted by row {name} of {accepted_path}")
        if count == 0:
            run.errors.append(f"row {name} of {accepted_path} accepts no violation")
            print(f"error: row {name} accepts no violation")
    print(f"reset_domains: exempt causes {', '.join(exempt_pins)}, {groups} groups of violations, "
          f"{time.monotonic() - start:.1f} s")
    sys.exit(1 if violations or run.errors else 0)


if __name__ == "__main__":
    main()
