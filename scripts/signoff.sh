#!/usr/bin/env bash
# Whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command whole on each, the hand-off views and the project's own checks.
# Every step runs; the summary lists each verdict, and any failure fails it.
set -u
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
logs=build/signoff_steps
mkdir -p "$logs"
rm -f "$logs"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
  fi
  tail -n 3 "$logs/$name.log"
}

# slice: layout and views from the routed database
step slice-layout make slice-final slice-views-routed NUM_CORES="$threads"

# The slice's sign-off runs beside the top's layout and the checks that need
# no sign-off; the top's sign-off then runs alone, since it needs most of the
# machine's memory.
(
  step slice-signoff signoff run -j "$threads" signoff/pbuf_slice.toml
  step slice-checks make slice-hold-share check-vt-share check-floorplan NUM_CORES="$threads"
) > "$logs/slice-branch.out" 2>&1 &
slice_branch=$!

step top-layout make top-synth top-place top-cts top-route top-final TOP_THREADS="$threads"
step top-views make top-views top-scan-order TOP_THREADS="$threads"

# the project's own checks, and the cases each must fail
step own-timing make -k sta-checks route-checks
step own-netlist make -k netlist-sims
step own-power make -k idle-power-share ir-drop-peak
step own-cases make -k sta-checks-bad netlist-sims-bad netlist-mbist-bad idle-power-share-bad ir-drop-peak-bad \
  check-floorplan-bad check-vt-share-bad route-checks-bad

wait "$slice_branch"
cat "$logs/slice-branch.out"
step top-signoff signoff run -j "$threads" signoff/pbuf.toml

passed=0
failed=0
for status in "$logs"/*.status; do
  read -r verdict seconds < "$status"
  echo "$(basename "$status" .status): $verdict ($seconds s)"
  if [ "$verdict" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
