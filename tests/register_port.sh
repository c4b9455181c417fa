#!/bin/bash
# Usage: tests/register_port.sh [requests]   (REGISTER_PORT_RTL=folder takes the RTL from another folder)
set -uo pipefail

requests=${1:-3000}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${REGISTER_PORT_BUILD:-$root/build/register_port}
rtl=${REGISTER_PORT_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -I"$rtl" --top-module register_port_tb --Mdir "$build/obj" -o register_port -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$rtl/cq_sync.sv" "$rtl/cq_register_port.sv" tests/register_port_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "REGISTER PORT FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/register_port" +requests="$requests" +seed=1 > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^REGISTER PORT " | head -20
summary=$(grep -m 1 "^REGISTER PORT " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "REGISTER PORT FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "REGISTER PORT PASS:"* ]]
