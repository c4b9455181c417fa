#!/bin/bash
# Usage: tests/partition.sh [seed]   (PARTITION_RTL=folder takes the RTL from another folder)
set -uo pipefail

seed=${1:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${PARTITION_BUILD:-$root/build/partition}
rtl=${PARTITION_RTL:-$root/rtl}
cd "$root"
mkdir -p "$build"

# Partition files from its design file, with their folder replaced by the chosen one
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/cq_partition.json"))["files"]))')
files=("${files[@]/#rtl\//$rtl/}")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -I"$rtl" -Itb/models --top-module partition_tb --Mdir "$build/obj" -o partition -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tb/models/*.sv "${files[@]}" tests/partition_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "PARTITION FAIL: the testbench does not build; see $build/build.log"
  exit 1
}

"$build/obj/partition" +seed="$seed" > "$build/run.log" 2>&1
code=$?
grep -v -E "^- |^\s*$" "$build/run.log" | grep -v "^PARTITION " | head -20
summary=$(grep -m 1 "^PARTITION " "$build/run.log")
if [ -z "$summary" ]; then
  tail -5 "$build/run.log"
  echo "PARTITION FAIL: no summary from the run (exit $code); see $build/run.log"
  exit 1
fi
echo "$summary"
[ $code -eq 0 ] && [[ $summary == "PARTITION PASS:"* ]]
