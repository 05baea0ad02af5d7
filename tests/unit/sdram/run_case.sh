#!/usr/bin/env bash
# ============================================================================
# run_case.sh
# Runs one SDRAM unit case and judges it
# ============================================================================
# Usage: run_case.sh LOG COMMAND [ARGUMENT...]
#
# Runs COMMAND with a limit of 600 s, writes its output to LOG, and exits 0
# only when the command exits 0 and LOG holds a line that is exactly PASS.
# Any other exit status (a crash, a time-out, $fatal) fails the case, even
# after a PASS line.
set -u
log=$1
shift
timeout 600 "$@" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  echo "exit status $status" >> "$log"
  exit 1
fi
grep -qx PASS "$log"
