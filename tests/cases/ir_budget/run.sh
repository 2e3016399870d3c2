#!/bin/bash
# Bad inputs of scripts/ir_budget.py. good/ holds the four sign-off runs of the record "Port skew
# of the tile: a third ECO round", cut down to the figures and items that the script reads and to
# the first three and the worst pins of each voltage file. Every other case is good/ with its own
# files copied over it and the paths in its file remove deleted. expect.txt gives each case's exit
# status and a text that its output must hold.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/ir_budget.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0
while read -r name status text; do
  case $name in '#'* | '') continue ;; esac
  if [ ! -d "$here/$name" ]; then
    echo "FAIL $name: no case folder"
    failed=$((failed + 1))
    continue
  fi

  # the case's runs
  runs=$work/$name
  mkdir -p "$runs"
  cp -r "$here/good/." "$runs/"
  if [ "$name" != good ]; then
    (cd "$here/$name" && find . -type f ! -name remove -exec cp --parents {} "$runs/" \;)
    if [ -f "$here/$name/remove" ]; then
      while read -r path; do rm -rf "${runs:?}/$path"; done <"$here/$name/remove"
    fi
  fi

  python3 "$script" --folder "$runs" >"$work/$name.out" 2>&1
  code=$?
  if [ "$code" -eq "$status" ] && grep -qF -- "$text" "$work/$name.out"; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $code, expected $status and '$text'"
    sed 's/^/    /' "$work/$name.out"
    failed=$((failed + 1))
  fi
done <"$here/expect.txt"

echo "ir_budget cases: $passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
