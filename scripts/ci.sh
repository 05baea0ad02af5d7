#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Parallel continuous integration steps with a summary
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

# Each step runs in a subshell of its own, so the second line of times, the
# processor time of its finished children, is that of the step. times writes
# to a file, because in a pipe or a command substitution it would run in a
# new subshell with no finished children.
run_step() {
  local name=$1
  shift
  local start=$SECONDS result=pass cpu
  "$@" >"$logs/$name.log" 2>&1 || result=fail
  times >"$logs/$name.times"
  cpu=$(awk 'NR == 2 {
    total = 0
    for (i = 1; i <= 2; i++) {
      split($i, part, "m"); sub("s", "", part[2]); total += part[1] * 60 + part[2]
    }
    printf "%d", total
  }' "$logs/$name.times")
  echo "$result $((SECONDS - start)) ${cpu:-unknown}" >"$logs/$name.status"
}

# Independent groups
# The planted faults run in the make of the unit tests, whose unit
# testbenches on this unchanged checkout are the ones that must pass before
# a fault counts as caught by them (mutation-ci in mk/ci.mk).
run_step lint        make lint &
run_step parse       make parse &
run_step model-test  make model-test &
run_step unit-tests  make -j7 unit-tests mutation-ci &
run_step tb-short    make tb-short &
run_step pack        make pack check-domains check-resets &
wait

# Summary
passed=0
failed=0
printf '%-12s %-6s %8s %12s\n' step result seconds cpu-seconds
for status in "$logs"/*.status; do
  name=$(basename "$status" .status)
  read -r result seconds cpu <"$status"
  printf '%-12s %-6s %8s %12s\n' "$name" "$result" "$seconds" "$cpu"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- tail of $name ----"
    tail -n 40 "$logs/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
