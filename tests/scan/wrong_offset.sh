#!/bin/bash
# Scan shift simulation of a protocol without its preload vector: the chains forced a vector ahead must fail
# Usage: [NUM_CORES=N] tests/scan/wrong_offset.sh [WORK]
set -uo pipefail
cd "$(dirname "$0")/../.."
# make scan-sim's folder and job count by default, so that its Verilator model is reused
work=${1:-build/scan_sim/run}
reports=build/flow/%s/reports/asap7/%s/base/scan_chains.rpt
stil=$work/wrong_offset.stil
mkdir -p "$work"

python3 scripts/gen_stil.py --no-preload "$(printf $reports bira_tile bira_tile)" "$(printf $reports bira_top bira_top)" "$stil" || exit 2
python3 scripts/scan_sim.py "$stil" build/scan_sim/bira_top.v build/scan_sim/bira_tile.v --work "$work" --jobs "${NUM_CORES:-8}" \
  | tee "$work/wrong_offset.log"
status=${PIPESTATUS[0]}

# Groups 0 to 2 are forced after their own pulse: chains 0 to 5, 8 to 13, 16 and 17
expected="chain0 chain1 chain2 chain3 chain4 chain5 chain8 chain9 chain10 chain11 chain12 chain13 chain16 chain17"
failed=$(awk '$NF == "FAIL" {print $1}' "$work/wrong_offset.log" | xargs)
if [ "$status" -eq 1 ] && [ "$failed" = "$expected" ] && grep -q "first STIL miss" "$work/wrong_offset.log"; then
  echo "wrong_offset: pass, the scan simulation fails on exactly the chains forced a vector ahead"
  exit 0
fi
echo "wrong_offset: FAIL, scan_sim exit $status, failing chains: ${failed:-none}"
exit 1
