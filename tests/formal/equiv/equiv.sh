#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence proof of a core unit against a revision
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

module=${1:?usage: equiv.sh MODULE [TASK] [REVISION] [EDIT]}
task=${2:-prove}
revision=${3:-HEAD}
edit=${4:-}
out=${EQUIV_BUILD:-build/equiv}/$module
root=$PWD

# Reference under its own module name, design with the planted edit
. tests/formal/equiv/sources.sh

sed -e "s|@ROOT@|$root|g" -e "s|@OUT@|$root/$out|g" "tests/formal/equiv/$module.sby" >"$out/$module.sby"
rm -rf "$out/$task"
sby -d "$out/$task" "$out/$module.sby" "$task" >"$out/$task.log" 2>&1 || true
status=$(cat "$out/$task/status" 2>/dev/null || echo "NO STATUS")
summary=$(grep -m1 -E 'summary: Elapsed clock time' "$out/$task.log" || true)

if [ -z "$edit" ]; then
  if [ "$status" = "${status#PASS}" ]; then
    echo "FAIL $module $task against $revision: $status"
    grep -E 'Assert failed|failed assertion|ERROR' "$out/$task.log" | head -5
    exit 1
  fi
  echo "PASS $module $task against $revision: $status ${summary#*summary: }"
else
  # A difference beyond the base case depth shows up as a failed induction
  # step. An open status for any other reason, such as a time-out, is no
  # detection.
  if [ "$status" != "${status#FAIL}" ]; then
    echo "PASS $module $task: the planted edit gives a counterexample ($status)"
  elif [ "$status" != "${status#UNKNOWN}" ] && grep -q 'Temporal induction failed' "$out/$task.log"; then
    echo "PASS $module $task: the planted edit fails the induction step ($status)"
  else
    echo "FAIL $module $task: the planted edit was not found ($status)"
    exit 1
  fi
fi
