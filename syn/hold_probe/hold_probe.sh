#!/usr/bin/env bash
# ============================================================================
# hold_probe.sh
# Planted hold violation through nextpnr and the summary
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/hold_probe}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" \
  -p "read_verilog syn/hold_probe/hold_probe.v" \
  -p "synth_ecp5 -top hold_probe -json $out/hold_probe.json"

# nextpnr exits with an error on a hold violation, which is expected here.
# The heap placer is used because the static placer stopped once on its
# density penalty assertion (std::isfinite) with the few cells of this design.
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer heap --seed 1 \
  --json "$out/hold_probe.json" --lpf syn/hold_probe/hold_probe.lpf \
  --log "$out/route.log" --quiet || true

# The launch-late pair must be reported and must fail the summary
grep -E "^Info: [0-9]+ Hold/min time violations" "$out/route.log"
grep -A12 "^ERROR: Hold/min time violation" "$out/route.log" | grep -E "ERROR|Source" || true
if python3 scripts/pnr_summary.py --hold-only "$out/route.log"; then
  echo "FAIL: the summary passed a log with a hold violation"
  exit 1
fi

# The capture-late pair is the true hazard; record whether nextpnr saw it
if grep -A12 "^ERROR: Hold/min time violation" "$out/route.log" | grep -q "capture_sample"; then
  echo "capture-late pair: reported"
else
  echo "capture-late pair: not reported"
fi
echo "PASS: the summary fails on the hold violation"
