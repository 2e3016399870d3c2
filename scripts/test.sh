#!/bin/bash
# The project's test command: model, bench and mutants, the tile through
# placement with its checks, the early sign-off of both levels, and the
# four-state reset simulation. Prints one line per step and a closing count.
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

# the flow, both benches and the four-state simulation side by side: 8 + 4 + 3 + 1 cores
run flow make --no-print-directory NUM_CORES=8 place-tile synth-top &
flow=$!
run bench_top signoff run signoff/bira_top.toml -j 4 --only lock,design,bench,mutants --out build/test/signoff_top &
bench_top=$!
run bench_tile signoff run signoff/bira_tile.toml -j 3 --only lock,design,bench --out build/test/signoff_tile &
bench_tile=$!
run fourstate scripts/fourstate.sh
wait $flow $bench_top $bench_tile

run early_tile signoff run signoff/bira_tile.toml --early build/flow/bira_tile/results/asap7/bira_tile/base/3_place.odb --out build/test/early_tile &
run early_top signoff run signoff/bira_top.toml --early build/flow/bira_top/results/asap7/bira_top/base/1_2_yosys.v --out build/test/early_top &
wait

passed=0
failed=0
for name in model cases fourstate flow bench_top bench_tile early_tile early_top; do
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
