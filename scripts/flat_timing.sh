#!/bin/bash
# Flat timing across the hierarchy: bira_top with every tile copy, each mode at SS and FF
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --tile-netlist FILE   default build/signoff/bira_tile-workload/layout/final.v
  --top-netlist FILE    default build/signoff/bira_top-workload/layout/final.v
  --tile-spef DIR       folder with SS.spef and FF.spef, default build/signoff/bira_tile-workload/parasitics
  --top-spef DIR        default build/signoff/bira_top-workload/parasitics
  --sdc DIR             folder with func.sdc, shift.sdc and capture.sdc, default constraints/bira_top
  --modes LIST          default "func shift capture"
  --corners LIST        default "slow fast"
  --out DIR             default build/flat_timing
  --paths N             worst endpoints listed per path group, default 10
  --jobs N              sessions at once, default 2
  --timeout S           seconds a session may take, default 7200
  --ideal-clocks        development only: ideal clocks, for netlists without a clock tree
  --no-spef             development only: no parasitics
  --summary-only        judge the reports already in the output folder again, without running sta
EOF
  exit 2
}

tile_netlist=build/signoff/bira_tile-workload/layout/final.v
top_netlist=build/signoff/bira_top-workload/layout/final.v
tile_spef=build/signoff/bira_tile-workload/parasitics
top_spef=build/signoff/bira_top-workload/parasitics
sdc_dir=constraints/bira_top
modes="func shift capture"
corners="slow fast"
out=build/flat_timing
paths=10
jobs=2
timeout=7200
ideal=0
no_spef=0
summary_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --sdc) sdc_dir=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --paths) paths=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    --ideal-clocks) ideal=1; shift ;;
    --no-spef) no_spef=1; shift ;;
    --summary-only) summary_only=1; shift ;;
    *) usage ;;
  esac
done

for tool in sta timeout; do
  command -v $tool >/dev/null || { echo "FAIL flat timing: $tool not found"; exit 1; }
done
if [ "$summary_only" = 0 ]; then
  rm -rf "$out"
  mkdir -p "$out/liberty"
fi

# Liberty lists of the platform's WC and BC NLDM sets, for the three flavours the flow uses
# The ICG timing arcs carry a when condition on ENA and SE, under which OpenSTA passes no edge
# once either is held by case analysis. The copies drop it so that gated registers stay timed.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries() {
  local process=$1
  local list=""
  for vt in L R SL; do
    for name in AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz; do
      list+=" $platform/asap7sc7p5t_$name"
    done
    local seq=asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    if [ -r "$platform/$seq" ]; then
      sed '/timing () {/,/cell_\(rise\|fall\)/{/when : "(ENA) + (!ENA \* SE)";/d}' "$platform/$seq" >"$out/liberty/$seq"
    fi
    list+=" $out/liberty/$seq"
  done
  echo "$list"
}

declare -A process=([slow]=SS [fast]=FF)
declare -A liberty
for corner in $corners; do
  [ -n "${process[$corner]:-}" ] || usage
  [ "$summary_only" = 1 ] || liberty[$corner]=$(libraries "${process[$corner]}")
done

# session MODE CORNER
session() {
  local mode=$1 corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_IDEAL_CLOCKS=$ideal FLAT_NO_SPEF=$no_spef FLAT_PATHS=$paths FLAT_TILES=8 \
  FLAT_LIBS="${liberty[$corner]}" \
  FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist FLAT_SDC=$sdc_dir/$mode.sdc \
  FLAT_TILE_SPEF=$tile_spef/${process[$corner]}.spef FLAT_TOP_SPEF=$top_spef/${process[$corner]}.spef \
  FLAT_REPORT=$out/${mode}_$corner.rpt \
    timeout "$timeout" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl >"$out/${mode}_$corner.log" 2>&1
  echo $? >"$out/${mode}_$corner.status"
}

start=$SECONDS
if [ "$summary_only" = 0 ]; then
  for mode in $modes; do
    for corner in $corners; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      session "$mode" "$corner" &
    done
  done
  wait
fi

# Summary
# A session passes only with a RESULT line whose six figures parse, no slack below zero, every
# section of the report present, exit status 0 and no line in its log other than the known
# warning below.
summary=$out/summary.rpt
failed=0
sections=("Port reference" "Slack" "Worst setup endpoints" "Worst setup paths from top inputs"
  "Worst setup paths to top outputs" "Worst hold endpoints" "Worst hold paths from top inputs"
  "Worst hold paths to top outputs")
known='^Warning 1010: No common period was found between clocks clk and apb_pclk\.$'
{
  echo "Flat timing of bira_top with eight bira_tile copies ($((SECONDS - start)) s)"
  if [ "$ideal" = 1 ]; then
    echo "DEVELOPMENT RUN: ideal clocks, for netlists without a clock tree. Not a sign-off result."
  fi
  if [ "$no_spef" = 1 ]; then
    echo "DEVELOPMENT RUN: no parasitics. Not a sign-off result."
  fi
  echo "Port budgets count from the mean clock arrival at the top's own registers."
  echo
  printf '%-8s %-6s %10s %10s %10s %10s %11s %11s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns \
    setup_ports hold_ports verdict
} >"$summary"
for mode in $modes; do
  for corner in $corners; do
    report=$out/${mode}_$corner.rpt
    log=$out/${mode}_$corner.log
    line=$(grep '^RESULT ' "$report" 2>/dev/null | tail -1)
    number='-?[0-9]+(\.[0-9]+)?'
    pattern="^RESULT $mode $corner setup_wns=($number) setup_tns=($number) hold_wns=($number) hold_tns=($number)"
    pattern+=" setup_ports=($number) hold_ports=($number) (PASS|FAIL)$"
    if [[ $line =~ $pattern ]]; then
      figures=("${BASH_REMATCH[1]}" "${BASH_REMATCH[3]}" "${BASH_REMATCH[5]}" "${BASH_REMATCH[7]}"
        "${BASH_REMATCH[9]}" "${BASH_REMATCH[11]}")
      verdict=${BASH_REMATCH[13]}
      if awk -v s="${figures[0]}" -v h="${figures[2]}" 'BEGIN { exit !(s < 0 || h < 0) }'; then
        verdict=FAIL
      fi
      for section in "${sections[@]}"; do
        if [ "$verdict" = PASS ] && ! grep -qx "$section" "$report"; then
          verdict="ERROR no section '$section' in $report"
        fi
      done
      stray=$(grep -v -E "$known" "$log" 2>/dev/null | head -1)
      if [ "$verdict" = PASS ] && { [ ! -f "$log" ] || [ -n "$stray" ]; }; then
        verdict="ERROR unexpected line in $log: ${stray:-no log}"
      fi
      status=$(cat "$out/${mode}_$corner.status" 2>/dev/null)
      if [ "$verdict" = PASS ] && [ "$status" != 0 ]; then
        verdict="ERROR sta exited with status ${status:-unknown}"
      fi
    else
      figures=(- - - - - -)
      status=$(cat "$out/${mode}_$corner.status" 2>/dev/null)
      reason=$(sed -n 's/^ERROR: //p' "$report" 2>/dev/null | head -1)
      if [ -z "$reason" ] && [ -n "$line" ]; then
        reason="unparsed line '$line'"
      elif [ -z "$reason" ] && [ "$status" = 124 ]; then
        reason="timed out (status 124)"
      fi
      verdict="ERROR ${reason:-no result line (status ${status:-unknown}), see $log}"
    fi
    [ "$verdict" = PASS ] || failed=1
    printf '%-8s %-6s %10s %10s %10s %10s %11s %11s  %s\n' "$mode" "$corner" "${figures[@]}" "$verdict" >>"$summary"
  done
done
echo >>"$summary"
if [ "$failed" = 1 ]; then
  echo "FAIL" >>"$summary"
elif [ "$ideal$no_spef" != 00 ]; then
  echo "PASS, development run only" >>"$summary"
else
  echo "PASS" >>"$summary"
fi
cat "$summary"
exit $failed
