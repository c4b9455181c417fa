#!/bin/bash
# Usage: tests/query_stream.sh   (STREAM_RTL=folder takes the RTL from another folder)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${STREAM_BUILD:-$root/build/query_stream}
rtl=${STREAM_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

# Design files from design.json, with their folder replaced by the chosen one
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=("${files[@]/#rtl\//$rtl/}")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -I"$rtl" -Itb/models --top-module query_stream_tb --Mdir "$build/obj" -o query_stream -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tb/models/*.sv "${files[@]}" tests/query_stream_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "STREAM FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/query_stream" > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^STREAM " | head -20
summary=$(grep -m 1 "^STREAM " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "STREAM FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "STREAM PASS:"* ]]
