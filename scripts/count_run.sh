#!/bin/bash
# The bench's long count run, on a bench already built (by default the one of the test command's bench step)
set -uo pipefail
cd "$(dirname "$0")/.."
bench="${1:-build/test/signoff_top/bench/obj/bench}"
out=build/count
mkdir -p "$out"
if [ ! -x "$bench" ]; then
  echo "count: no built bench at $bench"
  exit 1
fi

# Verilator ends a failing run with status 0 as well, so the verdict is read from the log.
start=$SECONDS
"$bench" +verilator+seed+1 +test=count +period_ns=0.833 >"$out/count.log" 2>&1
status=$?
grep -E '^(BENCH|count|run )' "$out/count.log"
echo "count: exit status $status after $((SECONDS - start)) s, log $out/count.log"
[ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$out/count.log" && ! grep -qE '^(BENCH FAIL|%Error)' "$out/count.log"
