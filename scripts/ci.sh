#!/usr/bin/env bash
# CI steps, each run to the end so that every failure is seen
set -u
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-4}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step top-function signoff run -j "$jobs" signoff/pbuf.toml --only lock,design,bench,coverage,mutants
step slice-function make slice-lock NUM_CORES="$jobs"
step slice-flow make ci-flow NUM_CORES="$jobs"
step top-early make top-synth top-early TOP_THREADS="$jobs"

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
