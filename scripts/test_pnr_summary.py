#!/usr/bin/env python3
# ============================================================================
# test_pnr_summary.py
# Self-test of the place-and-route summary checks
# ============================================================================
"""Writes a small routed run (log, report and crossing table) into a
temporary folder, checks that pnr_summary.py passes it, and then checks that
each planted fault makes it fail."""

import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = os.path.join(ROOT, "scripts", "pnr_summary.py")

LOG = """Info: Max frequency for clock '$glbnet$rx_sclk[0]': 150.00 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$host_word_clocks[0]': 90.00 MHz (PASS at 50.00 MHz)

Info: Routing complete.
Info: Max frequency for clock '$glbnet$rx_sclk[0]': 140.00 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$host_word_clocks[0]': 85.00 MHz (PASS at 50.00 MHz)

Info: Device utilisation:
Info:             TRELLIS_COMB:     100/  83640     0%
Info: Program finished normally.
"""

HOLD = """Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock '$glbnet$rx_sclk[0]':
"""

TABLE = """id,signal,source,destination,driver,synchronizer,kind,bound_ns
X1,receive bank data,rx_sclk,rx_word_clock,u_host_rx\\.u_crossing\\.memory,RAM,memory,
X2,receive bank write pointer,rx_sclk,rx_word_clock,u_host_rx\\.u_crossing\\.write_gray,Gray,bus,
X4,receive bank write awake flag,rx_sclk,rx_word_clock,u_host_rx\\.u_crossing\\.write_awake,bit,bit,
"""

GROUPS = """clock,period_ns,net
rx_sclk,8.0,^\\$glbnet\\$rx_sclk\\[0\\]$
rx_word_clock,20.0,^\\$glbnet\\$host_word_clocks\\[0\\]$
"""


def net(driver, sink, delay):
    return {"driver": driver, "port": "Q", "event": "posedge $glbnet$rx_sclk[0]", "net": driver,
            "endpoints": [{"cell": sink, "port": "M", "event": "posedge $glbnet$host_word_clocks[0]",
                           "delay": [delay - 0.1, delay]}]}


def base_report():
    nets = [net(f"u_host_rx.u_crossing.write_gray_TRELLIS_FF_Q_{bit}",
                f"u_host_rx.u_crossing.u_write_pointer_sync.stage_TRELLIS_FF_Q_{bit}", 1.0 + 0.1 * bit)
            for bit in range(5)]
    nets.append(net("u_host_rx.u_crossing.write_awake_TRELLIS_FF_Q",
                    "u_host_rx.u_crossing.u_writer_running_sync.stage_TRELLIS_FF_Q", 0.9))
    return {"detailed_net_timings": nets}


def run(folder, log, report, table):
    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "route.log"), "w").write(log)
    if report is not None:
        json.dump(report, open(os.path.join(folder, "report.json"), "w"))
    open(os.path.join(folder, "crossings.csv"), "w").write(table)
    open(os.path.join(folder, "clock_groups.csv"), "w").write(GROUPS)
    result = subprocess.run([sys.executable, SUMMARY, "--crossings", os.path.join(folder, "crossings.csv"),
                             os.path.join(folder, "route.log")], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    cases = []

    # Planted faults
    skewed = base_report()
    skewed["detailed_net_timings"][4]["endpoints"][0]["delay"] = [7.9, 8.5]
    cases.append(("Gray bus beyond the smaller period", LOG, skewed, TABLE))
    skew_only = base_report()
    skew_only["detailed_net_timings"][0]["endpoints"][0]["delay"] = [0.0, 0.1]
    skew_table = TABLE.replace("rx_sclk,rx_word_clock,u_host_rx\\.u_crossing\\.write_gray",
                               "rx_word_clock,rx_sclk,u_host_rx\\.u_crossing\\.write_gray")
    cases.append(("crossing with no routed path", LOG, base_report(), skew_table))
    missing = base_report()
    del missing["detailed_net_timings"][5]
    cases.append(("listed bit crossing missing from the report", LOG, missing, TABLE))
    unlisted = base_report()
    unlisted["detailed_net_timings"].append(net("u_core.stray_TRELLIS_FF_Q", "u_core.sink_TRELLIS_FF_Q", 1.0))
    cases.append(("unlisted crossing", LOG, unlisted, TABLE))
    ram = base_report()
    ram["detailed_net_timings"].append(net("u_host_rx.u_crossing.memory_TRELLIS_FF_Q", "u_host_rx.read_TRELLIS_FF_Q", 1.0))
    cases.append(("routed path through a crossing specified inside a RAM", LOG, ram, TABLE))
    cases.append(("hold violation", LOG.replace("Info: Program finished", HOLD + "Info: Program finished"),
                  base_report(), TABLE))
    cases.append(("clock below target", LOG.replace("85.00 MHz (PASS", "45.00 MHz (FAIL"), base_report(), TABLE))
    cases.append(("run that did not finish", LOG.replace("Info: Program finished normally.\n", ""),
                  base_report(), TABLE))
    cases.append(("report without detailed timing", LOG, {"critical_paths": []}, TABLE))
    cases.append(("missing report", LOG, None, TABLE))

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(os.path.join(folder, "clean"), LOG, base_report(), TABLE)
        if code != 0:
            print("FAIL clean run rejected\n" + output)
            failures += 1
        else:
            print("PASS clean run accepted")
        for index, (name, log, report, table) in enumerate(cases):
            code, output = run(os.path.join(folder, f"case{index}"), log, copy.deepcopy(report), table)
            if code == 0:
                print(f"FAIL {name}: accepted\n{output}")
                failures += 1
            else:
                print(f"PASS {name}: rejected")
    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
