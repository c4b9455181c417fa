#!/bin/bash
# Usage: tests/merge.sh [queries]   (MERGE_RTL=folder takes the RTL from another folder)
set -uo pipefail

queries=${1:-200000}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${MERGE_BUILD:-$root/build/merge}
rtl=${MERGE_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

# Design files from design.json, with their folder replaced by the chosen one
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=("${files[@]/#rtl\//$rtl/}")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -I"$rtl" -Itb/models --top-module merge_tb --Mdir "$build/obj" -o merge -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tb/models/*.sv "${files[@]}" tests/merge_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "MERGE FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/merge" +queries="$queries" +seed=1 > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^MERGE " | head -20
summary=$(grep -m 1 "^MERGE " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "MERGE FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "MERGE PASS:"* ]]
