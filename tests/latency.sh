#!/bin/bash
# Usage: tests/latency.sh [limit]   (default 21 cycles, the specification's)
set -euo pipefail

limit=${1:-21}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${LATENCY_BUILD:-$root/build/latency}
cd "$root"
mkdir -p "$build"

# Design files from design.json, the project's memory and cell models, then the harness
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -Irtl -Itb/models --top-module latency_tb --Mdir "$build/obj" -o latency -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tb/models/*.sv "${files[@]}" tests/latency_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "latency: the harness does not build; see $build/build.log"
  exit 1
}

"$build/obj/latency" +limit="$limit" > "$build/run.log" 2>&1 || true
grep -E "^(pass|partitions|latency|LATENCY)" "$build/run.log"
grep -q "^LATENCY PASS" "$build/run.log"
