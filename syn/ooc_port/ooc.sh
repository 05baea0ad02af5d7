#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and timing of the port unit
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/port/ooc}
mkdir -p "$out"

# read_slang drops the parameters of a cell read by read_verilog -lib, so the
# DP16KD declaration is taken from the Yosys cell library as it is installed
share=$(yosys-config --datdir)
{ echo '(* blackbox *)'; awk '/^module DP16KD\(/,/^endmodule/' "$share/ecp5/cells_sim.v"; } >"$out/dp16kd.v"

# Synthesis
sources="$out/dp16kd.v rtl/core/efifo_pkg.sv
  rtl/lib/ecp5/lib_sync.sv rtl/lib/ecp5/lib_reset_sync.sv rtl/lib/ecp5/lib_ram_dp.sv
  rtl/core/secded_encoder.sv rtl/core/secded_decoder.sv
  rtl/core/port_deskew.sv rtl/core/port_elastic.sv
  rtl/core/compensation_engine.sv rtl/core/port_unit.sv"
yosys -q -l "$out/yosys.log" \
  -p "read_slang $(echo $sources) --top port_unit" \
  -p "synth_ecp5 -nowidelut -top port_unit -json $out/port_unit.json"

# Place and route, two seeds. Both word clocks get a third of margin over
# 50 MHz. Paths between them end in synchronizers and are not timed. A seed
# that fails leaves no report, which the check counts as a failure.
rm -f "$out"/report_seed*.json
for seed in 1 2; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/port_unit.json" --freq 66.7 --seed "$seed" \
    --report "$out/report_seed$seed.json" \
    --log "$out/nextpnr_seed$seed.log" --quiet || echo "seed $seed failed"
done

python3 syn/ooc_port/check_report.py 66.7 rx_clock tx_clock -- "$out"/report_seed1.json "$out"/report_seed2.json
