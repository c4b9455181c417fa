#!/bin/bash
# Usage: tests/topk.sh [passes]   (TOPK_RTL=folder takes the RTL from another folder)
set -uo pipefail

passes=${1:-1500}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${TOPK_BUILD:-$root/build/topk}
rtl=${TOPK_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -I"$rtl" --top-module topk_tb --Mdir "$build/obj" -o topk -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$rtl/cq_pkg.sv" "$rtl/cq_topk_row.sv" "$rtl/cq_topk.sv" tests/topk_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "TOPK FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/topk" +passes="$passes" +seed=1 > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^TOPK " | head -20
summary=$(grep -m 1 "^TOPK " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "TOPK FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "TOPK PASS:"* ]]
