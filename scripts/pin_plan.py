#!/usr/bin/env python3
# ============================================================================
# pin_plan.py
# Pin and bank plan generator for the CABGA756 package
# ============================================================================

import argparse
import json
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
IODB = f"/usr/local/share/trellis/database/ECP5/{DEVICE}/iodb.json"

LVDS_VCCIO_BANKS = {2, 3, 6, 7}


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Package pads
# ----------------------------------------------------------------------------
def load_pads(path):
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"{path}: package {PACKAGE} not found")

    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pads = []
    for pin, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise PlanError(f"{path}: pin {pin} has no PIO metadata")
        info = metadata[key]
        pads.append({
            "pin": pin,
            "bank": info["bank"],
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "function": info.get("function", ""),
        })
    return pads


def pairs(pads, bank, first="A", second="B"):
    by_site = {(p["row"], p["col"], p["pio"]): p for p in pads if p["bank"] == bank}
    found = []
    for (row, col, pio), pad in sorted(by_site.items()):
        if pio == first and (row, col, second) in by_site:
            found.append((pad, by_site[(row, col, second)]))
    return found


def function_pad(pads, function):
    matches = [p for p in pads if p["function"] == function]
    if len(matches) != 1:
        raise PlanError(f"function {function} found on {len(matches)} pins")
    return matches[0]


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def lvds_side(pads, plan, bank, prefix, direction, clock_function=None):
    candidates = pairs(pads, bank)
    if clock_function:
        clock = function_pad(pads, clock_function)
        if clock["bank"] != bank or clock["pio"] != "A":
            raise PlanError(f"{clock_function} is on bank {clock['bank']} "
                            f"PIO {clock['pio']}, not the A pad of bank {bank}")
        anchor = clock["row"]
    else:
        clock = None
        anchor = sum(p["row"] for p, _ in candidates) / max(len(candidates), 1)

    # Pairs with a special function are left free
    plain = [(a, b) for a, b in candidates
             if not a["function"] and not b["function"] and a is not clock]
    plain.sort(key=lambda pair: (abs(pair[0]["row"] - anchor), pair[0]["row"]))
    if clock is None:
        if len(plain) < 9:
            raise PlanError(f"bank {bank} has {len(plain)} free A/B pairs, 9 needed")
        chosen = sorted(plain[:9], key=lambda pair: pair[0]["row"])
        clock = chosen.pop(4)[0]
        lanes = chosen
    else:
        if len(plain) < 8:
            raise PlanError(f"bank {bank} has {len(plain)} free A/B pairs, 8 needed")
        lanes = sorted(plain[:8], key=lambda pair: pair[0]["row"])

    standard = "LVDS"
    plan.append((f"{prefix}_clock", clock, standard, direction))
    for index, (pad, _) in enumerate(lanes):
        plan.append((f"{prefix}_lane[{index}]", pad, standard, direction))


def reference(pads, plan, name, function, bank):
    pad = function_pad(pads, function)
    if pad["bank"] != bank or pad["pio"] != "C":
        raise PlanError(f"{function} is on bank {pad['bank']} PIO {pad['pio']}, "
                        f"not a C pad of bank {bank}")
    plan.append((name, pad, "LVDS", "input"))


def single_ended(pads, plan, banks, signals):
    free = [p for p in pads if p["bank"] in banks]
    free.sort(key=lambda p: (banks.index(p["bank"]), p["col"], p["row"], p["pio"]))
    if len(free) < len(signals):
        raise PlanError(f"banks {banks} have {len(free)} pins, {len(signals)} needed")
    for (name, direction), pad in zip(signals, free):
        plan.append((name, pad, "LVCMOS33", direction))


def bus(name, width, direction):
    return [(f"{name}[{index}]", direction) for index in range(width)]


def build_plan(pads):
    plan = []

    lvds_side(pads, plan, 7, "host_rx", "input", "PCLKT7_1")
    lvds_side(pads, plan, 6, "host_tx", "output")
    lvds_side(pads, plan, 2, "line_rx", "input", "PCLKT2_1")
    lvds_side(pads, plan, 3, "line_tx", "output")
    reference(pads, plan, "reference_clock_left", "LLC_GPLL0T_IN", 6)
    reference(pads, plan, "reference_clock_right", "LRC_GPLL0T_IN", 3)

    sdram = [("sdram_clock", "output"), ("sdram_cke", "output"),
             ("sdram_cs_n", "output"), ("sdram_ras_n", "output"),
             ("sdram_cas_n", "output"), ("sdram_we_n", "output")]
    sdram += bus("sdram_ba", 2, "output") + bus("sdram_a", 13, "output")
    sdram += bus("sdram_dqm", 4, "output") + bus("sdram_dq", 32, "inout")
    single_ended(pads, plan, [0, 1], sdram)

    bridge = [("usb_clock", "input")] + bus("usb_data", 8, "inout")
    bridge += [("usb_rxf_n", "input"), ("usb_txe_n", "input"),
               ("usb_rd_n", "output"), ("usb_wr_n", "output"),
               ("usb_oe_n", "output"), ("usb_siwu_n", "output"),
               ("reset_n", "input")]
    single_ended(pads, plan, [4], bridge)

    check(plan)
    return plan


def check(plan):
    pins = [pad["pin"] for _, pad, _, _ in plan]
    if len(pins) != len(set(pins)):
        raise PlanError("a pin is assigned twice")
    for name, pad, standard, _ in plan:
        lvds_bank = pad["bank"] in LVDS_VCCIO_BANKS
        if (standard == "LVDS") != lvds_bank:
            raise PlanError(f"{name} is {standard} on bank {pad['bank']}")


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_lpf(plan, path):
    lines = [
        "# " + "=" * 76,
        "# pins.lpf",
        "# Pin locations and I/O standards, generated by scripts/pin_plan.py",
        "# " + "=" * 76,
        "",
    ]
    width = max(len(name) for name, _, _, _ in plan) + 2
    for name, pad, standard, direction in plan:
        quoted = f'"{name}"'
        lines.append(f"LOCATE COMP {quoted:<{width}} SITE \"{pad['pin']}\";")
        attributes = f"IO_TYPE={standard}"
        if standard == "LVDS" and direction == "input":
            attributes += " DIFFRESISTOR=100"
        lines.append(f"IOBUF PORT  {quoted:<{width}} {attributes};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(plan, path):
    header = ("Port", "Pin", "Bank", "I/O standard", "Direction")
    rows = [(name, pad["pin"], str(pad["bank"]), standard, direction)
            for name, pad, standard, direction in plan]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)

    def line(row):
        return " ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()

    lines = [
        ".. Generated by scripts/pin_plan.py from the Trellis I/O database.",
        "",
        rule, line(header), rule,
    ]
    lines += [line(row) for row in rows]
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--lpf", default="constraints/pins.lpf")
    parser.add_argument("--table", default="doc/pin_plan.inc.rst")
    arguments = parser.parse_args()

    try:
        plan = build_plan(load_pads(arguments.iodb))
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1

    write_lpf(plan, arguments.lpf)
    write_table(plan, arguments.table)
    print(f"pin_plan: {len(plan)} ports placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
