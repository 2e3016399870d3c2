#!/bin/bash
# make signoff: both levels to GDS, the command at both levels for both workloads, and the
# project's own scripts. Every step runs; the closing count names the ones that failed.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status
cores=${NUM_CORES:-8}
jobs=${SIGNOFF_JOBS:-4}
tile_results=build/flow/bira_tile/results/asap7/bira_tile/base

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" | tee "$out/$name.status"
  fi
}

# The command prints SIGNOFF PASS only when every check passed
signoff_run() {
  signoff run "$@" | tee /dev/stderr | grep -q '^SIGNOFF PASS'
}

# layouts
step tile make --no-print-directory place-tile final-tile views-tile

# The tile's sign-off reads only the tile's results, so it runs beside the top's build. Its two
# workloads write to folders of their own and run side by side. The top's sign-off reads the
# tile's reports and waits for both.
step signoff_tile signoff_run signoff/bira_tile.toml -j "$jobs" &
tile_signoff=$!
step signoff_tile_shift signoff_run signoff/bira_tile.toml -j "$jobs" -D workload=shift -D power_mode=shift &
tile_signoff_shift=$!

step top make --no-print-directory TOP_TILE_VIEWS="$tile_results/bira_tile_typical.lib" \
  place-top final-top
step views make --no-print-directory views

# The committed protocol must match the chains that the layouts hold
step stil bash -c 'make --no-print-directory stil && git diff --exit-code dft/bira_top.stil'

# The two workloads of the top write to folders of their own, so they run side by side.
wait "$tile_signoff" "$tile_signoff_shift"
step signoff_top signoff_run signoff/bira_top.toml -j "$jobs" &
top_signoff=$!
step signoff_top_shift signoff_run signoff/bira_top.toml -j "$jobs" -D workload=shift -D power_mode=shift
wait "$top_signoff"

# own scripts
step ir_budget make --no-print-directory ir-budget
step bumps make --no-print-directory bumps
step flat_timing scripts/flat_timing.sh --jobs "$jobs"
step scan_sim make --no-print-directory NUM_CORES="$cores" scan-sim
step scan_sim_offset env NUM_CORES="$cores" tests/scan/wrong_offset.sh
step fourstate scripts/fourstate.sh
step slvt make --no-print-directory slvt

failed=$(grep -l '^FAIL' "$out"/*.status | wc -l)
passed=$(grep -l '^PASS' "$out"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
