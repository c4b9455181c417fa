#!/bin/bash
# Usage: tests/registers.sh [events]   (REGISTERS_RTL=folder takes the RTL from another folder)
set -uo pipefail

events=${1:-4300000}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${REGISTERS_BUILD:-$root/build/registers}
rtl=${REGISTERS_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -I"$rtl" --top-module registers_tb --Mdir "$build/obj" -o registers -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$rtl/cq_pkg.sv" "$rtl/cq_registers.sv" tests/registers_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "REGISTERS FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/registers" +events="$events" +seed=1 > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^REGISTERS " | head -20
summary=$(grep -m 1 "^REGISTERS " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "REGISTERS FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "REGISTERS PASS:"* ]]
