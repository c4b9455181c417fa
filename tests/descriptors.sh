#!/bin/bash
# Usage: tests/descriptors.sh [seed]   (DESCRIPTORS_RTL=folder takes the RTL from another folder)
set -uo pipefail

seed=${1:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${DESCRIPTORS_BUILD:-$root/build/descriptors}
rtl=${DESCRIPTORS_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

# Design files from design.json, with their folder replaced by the chosen one, then the model
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=("${files[@]/#rtl\//$rtl/}")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -I"$rtl" -Itb/models --top-module descriptors_tb --Mdir "$build/obj" -o descriptors -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tb/models/*.sv "${files[@]}" tb/cq_model.sv tests/descriptors_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "DESCRIPTORS FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/descriptors" +seed="$seed" > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^DESCRIPTORS " | head -20
summary=$(grep -m 1 "^DESCRIPTORS " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "DESCRIPTORS FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "DESCRIPTORS PASS:"* ]]
