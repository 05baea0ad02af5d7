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

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$logs/$name.status"
  else
    echo "fail $((SECONDS - start))" >"$logs/$name.status"
  fi
}

# Independent groups
# The planted faults run beside the other steps, because they check their
# own copy of the unchanged design before any fault counts as caught.
run_step lint        make lint &
run_step parse       make parse &
run_step model-test  make model-test &
run_step unit-tests  make -j6 unit-tests &
run_step tb-short    make tb-short &
run_step pack        make pack check-domains &
run_step mutation    make mutation &
wait

# Summary
passed=0
failed=0
printf '%-12s %-6s %s\n' step result seconds
for status in "$logs"/*.status; do
  name=$(basename "$status" .status)
  read -r result seconds <"$status"
  printf '%-12s %-6s %s\n' "$name" "$result" "$seconds"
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
