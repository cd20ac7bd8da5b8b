#!/usr/bin/env bash
# CI steps in two parallel groups of four threads; every step runs, and each
# group's log is printed when it ends
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
  fi
}

# function checks of both levels
function_group() {
  step top-function signoff run -j 4 signoff/pbuf.toml --only lock,design,bench,coverage,mutants
  step slice-function make slice-lock NUM_CORES=4
  step check-cases make netlist-sims-bad sta-checks-bad idle-power-share-bad ctrl-unit
}

# the slice through global placement with its checks, then the early sign-off of the top
layout_group() {
  step slice-flow make ci-flow NUM_CORES=4
  step slice-vt-share make check-vt-share-bad check-vt-share
  step slice-views make slice-cts slice-abstract slice-views NUM_CORES=4
  step top-early make top-synth top-early TOP_THREADS=4
}

function_group &
function_pid=$!
layout_group &
layout_pid=$!
wait "$function_pid" "$layout_pid"

passed=0
failed=0
for name in top-function slice-function check-cases slice-flow slice-vt-share slice-views top-early; do
  echo "=== $name"
  tail -n 40 "$logs/$name.log" 2>/dev/null
  read -r verdict seconds < "$logs/$name.status" 2>/dev/null || verdict="FAIL"
  echo "=== $name: $verdict (${seconds:-0} s)"
  if [ "$verdict" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
