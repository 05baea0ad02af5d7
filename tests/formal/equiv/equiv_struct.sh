#!/usr/bin/env bash
# ============================================================================
# equiv_struct.sh
# Structural equivalence of a core unit against a revision, by yosys equiv
# ============================================================================
# The unit is read with its submodules, once from the working tree and once
# from the revision under the name <unit>_reference. Registers are paired by
# name (equiv_make), every pair and output is proved by SAT over two cycles
# (equiv_simple -seq 2) and the rest by induction over the paired registers
# (equiv_induct). equiv_status -assert fails on any unproven pair.
set -euo pipefail
cd "$(dirname "$0")/../../.."

module=${1:?usage: equiv_struct.sh MODULE REVISION [EDIT] -- SUBMODULE_SOURCES...}
revision=${2:?usage: equiv_struct.sh MODULE REVISION [EDIT] -- SUBMODULE_SOURCES...}
edit=${3:-}
shift 3 || true
[ "${1:-}" = "--" ] && shift
sources=("$@")
out=${EQUIV_BUILD:-build/equiv}/${module}_struct

. tests/formal/equiv/sources.sh

log="$out/equiv${edit:+_edit}.log"
status=0
yosys -q -l "$log" -p "read_slang ${sources[*]} $out/reference.sv $out/design.sv \
  --top ${module}_reference --top $module; proc; memory -nomap; opt_clean; memory_map; opt_clean; \
  async2sync; equiv_make ${module}_reference $module equiv; hierarchy -top equiv; \
  equiv_simple -seq 2; equiv_induct; equiv_status -assert" >/dev/null 2>&1 || status=$?
proven=$(grep -oE 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$log" | tail -n 1 || true)

if [ -z "$edit" ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'Equivalence successfully proven!' "$log"; then
    echo "FAIL $module structural equivalence against $revision: ${proven:-no equiv_status}"
    grep -E 'Unproven|ERROR' "$log" | head -5
    exit 1
  fi
  echo "PASS $module structural equivalence against $revision: $proven"
else
  if [ "$status" -ne 0 ] && grep -qE 'Found [0-9]+ unproven \$equiv cells' "$log"; then
    echo "PASS $module: the planted edit leaves unproven pairs ($(grep -oE 'Found [0-9]+ unproven' "$log" | tail -n 1))"
  else
    echo "FAIL $module: the planted edit was not found (${proven:-no equiv_status})"
    exit 1
  fi
fi
