#!/bin/bash
# Usage: tools/four_state.sh [design file list] [seed]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/four-state}
design_list=${1:-}
seed=${2:-1}
cd "$root"
mkdir -p "$build"

# Design files from design.json unless a list is given, then the models and the harness
list="$build/files.f"
{
  if [ -n "$design_list" ]; then
    grep -v -E '^\s*(#|$)' "$design_list" | sed "s|^\([^/]\)|$root/\1|"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^|$root/|"
  fi
  for model in tb/models/*.sv; do
    echo "$root/$model"
  done
  echo "$root/tests/four_state_tb.sv"
} > "$list" || {
  echo "four-state: cannot build the file list"
  exit 1
}

# Four states, one thread; a run normally takes a few seconds
log="$build/run.log"
start=$(date +%s)
(cd "$build" && timeout 120 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --cache "$build/cache" \
  -f "$list" --top four_state_tb --seed "$seed") > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep -i -E "error|fatal" "$log" | grep -v "FOUR-STATE" | head -n 20
grep "FOUR-STATE" "$log"
if [ $code -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$log"; then
  echo "four-state: FAIL (exit $code, ${seconds} s); see $log"
  exit 1
fi
echo "four-state: pass in ${seconds} s"
