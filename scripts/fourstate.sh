#!/bin/bash
# Four-state reset simulation in Icarus: every control output of bira_top is known after reset.
# RTL_DIR may point at another copy of rtl/ (used to see the check fail on a broken reset).
set -euo pipefail
cd "$(dirname "$0")/.."
rtl_dir="${RTL_DIR:-rtl}"
out=build/fourstate
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$rtl_dir/|g")
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tests/fourstate/asap7_cells.v tests/fourstate/fourstate_tb.v $files
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q '^fourstate: 1 passed, 0 failed$' "$out/fourstate.log"
