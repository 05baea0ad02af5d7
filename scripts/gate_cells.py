#!/usr/bin/env python3
# ============================================================================
# gate_cells.py
# Simulation models for the cells of a netlist
# ============================================================================
"""Collect the cell types of a netlist and cut the models of those cells that
the testbench has no model of out of the installed yosys simulation libraries."""

import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "always", "initial", "begin", "end", "if", "else", "case", "endcase",
            "parameter", "localparam", "generate", "endgenerate", "specify", "endspecify"}

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s+" + NAME + r"\s+(#\(|\\\S+\s*\(|[A-Za-z_][\w$]*\s*\()")
MODULE = re.compile(r"^module\s+" + NAME, re.M)
FF_INITIAL = "initial Q = srval;"


def instantiated(text):
    types = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            types[match.group(1)] = types.get(match.group(1), 0) + 1
    return types


def library_modules(places):
    paths = []
    for place in map(pathlib.Path, places):
        paths += sorted(place.glob("*.v")) + sorted(place.glob("*.vh")) if place.is_dir() else [place]
    modules = {}
    for path in paths:
        text = path.read_text()
        for match in MODULE.finditer(text):
            start = match.start()
            # Keep an attribute line that stands just before the module, and
            # skip a blackbox, which declares the ports but has no behaviour
            previous = text.rfind("\n", 0, start - 1)
            line = text[previous + 1:start].strip()
            if line.startswith("(*") and line.endswith("*)"):
                if "blackbox" in line.replace("whitebox", ""):
                    continue
                start = previous + 1
            end = text.find("endmodule", match.end())
            if end < 0:
                sys.exit(f"gate_cells: no endmodule for {match.group(1)} in {path}")
            modules.setdefault(match.group(1), (path.name, text[start:end + len("endmodule")]))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--shared", required=True, help="folder of the testbench's models")
    parser.add_argument("--library", required=True, action="append",
                        help="installed yosys model folder or file, searched in order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist).read_text()
    shared = {path.stem for path in pathlib.Path(args.shared).glob("*.sv")}
    library = library_modules(args.library)

    types = instantiated(netlist)
    if not types:
        sys.exit("gate_cells: no cell instance found in the netlist")

    # Library cells and the cells that they instantiate in turn
    wanted = []
    pending = sorted(name for name in types if name not in shared)
    while pending:
        name = pending.pop(0)
        if name in wanted:
            continue
        if name not in library:
            sys.exit(f"gate_cells: cell {name} has no model")
        wanted.append(name)
        pending += sorted(instantiated(library[name][1]).keys() - set(wanted))

    # Verilator starts every RTL variable at zero, and an asynchronous reset
    # acts only at its edge or at the next clock, so the RTL copy powers up
    # with its registers at zero. The netlist's flip-flops start at zero as
    # well, or a set register such as the gearing stop is 1 in the netlist
    # and 0 in the RTL until the first clock edge, and the two copies part.
    texts = {name: library[name][1] for name in wanted}
    if "TRELLIS_FF" in texts:
        count = texts["TRELLIS_FF"].count(FF_INITIAL)
        if count != 1:
            sys.exit(f"gate_cells: TRELLIS_FF holds '{FF_INITIAL}' {count} times, expected once")
        texts["TRELLIS_FF"] = texts["TRELLIS_FF"].replace(FF_INITIAL, "initial Q = 1'b0;")

    with open(args.output, "w") as output:
        output.write("// Cut from the installed yosys simulation models by gate_cells.py\n\n")
        for name in wanted:
            output.write(f"// {library[name][0]}\n{texts[name]}\n\n")

    for name in sorted(types):
        source = "testbench model" if name in shared else "yosys model"
        print(f"gate_cells: {name:16} {types[name]:7}  {source}")
    extra = [name for name in wanted if name not in types]
    if extra:
        print(f"gate_cells: also cut {', '.join(extra)}")


if __name__ == "__main__":
    main()
