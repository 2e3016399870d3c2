#!/bin/bash
# The project's test command: model, bench, mutants and coverage, the tile
# through global placement with its checks, the early sign-off of both levels,
# the four-state reset simulation, the bench's long count run and the proofs of the
# surviving mutants. Prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/test
rm -rf "$out"
mkdir -p "$out"

# run NAME COMMAND...: one step, its log in build/test/NAME.log, its status in NAME.status
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"$out/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" >"$out/$name.status"
  fi
}

# model and cases first, they are quick
run model python3 -m pytest -q -p no:cacheprovider tests/model
run cases python3 -m model.gen_cases --check
run proof scripts/prove_ack_sync.py
run ir_budget tests/cases/ir_budget/run.sh
run scan_protocol python3 -m pytest -q -p no:cacheprovider tests/scan

# The tile through global placement with its checks, its views from there, and the top's
# synthesis, beside the benches, mutants, the row count proof, coverage and the four-state
# simulation: 8 + 3 + 5 + 2 + 2 + 1 threads
tile_results=build/flow/bira_tile/results/asap7/bira_tile/base
top_results=build/flow/bira_top/results/asap7/bira_top/base
run flow make --no-print-directory TILE_ABSTRACT_SOURCE=3_3_place_gp gp-tile abstract-tile synth-top &
flow=$!
# The count run takes about 90 s on one core, more than twice the 40 s that sign-off aims at for all
# runs of design.json, so it runs here on the bench that bench_top has just built.
(
  run bench_top signoff run signoff/bira_top.toml -j 3 --only lock,design,bench --out build/test/signoff_top
  run count scripts/count_run.sh build/test/signoff_top/bench/obj/bench
) &
bench_top=$!
run mutants signoff run signoff/bira_top.toml -j 5 --only mutants --out build/test/mutants &
mutants=$!
run proof_row_count scripts/prove_row_count.py &
proof_row_count=$!
run coverage signoff run signoff/bira_top.toml -j 2 --only coverage --out build/test/coverage &
coverage=$!
run bench_tile signoff run signoff/bira_tile.toml -j 1 --only lock,design,bench --out build/test/signoff_tile &
bench_tile=$!
run fourstate scripts/fourstate.sh
wait $flow $bench_top $mutants $proof_row_count $coverage $bench_tile

run early_tile signoff run signoff/bira_tile.toml --early $tile_results/3_3_place_gp.odb --out build/test/early_tile &
run early_top signoff run signoff/bira_top.toml --early $top_results/1_2_yosys.v --out build/test/early_top &
wait

passed=0
failed=0
for name in model cases proof proof_row_count ir_budget scan_protocol fourstate flow bench_top count mutants coverage bench_tile early_tile early_top; do
  if [ ! -f "$out/$name.status" ]; then
    echo "FAIL $name (no status written)"
    failed=$((failed + 1))
    continue
  fi
  cat "$out/$name.status"
  if grep -q '^PASS' "$out/$name.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -20 "$out/$name.log" | sed 's/^/    /'
  fi
done
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
