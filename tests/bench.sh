#!/bin/bash
# Builds the testbench as sign-off does and runs every run of its bench.
# Usage: tests/bench.sh [design.json]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-design.json}
build=${BENCH_BUILD:-$root/build/bench}
threads=4
cd "$root"
mkdir -p "$build"

# Sources, bench and runs from the design file
settings=$(python3 - "$design" <<'PYTHON'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
inc = bench.get("inc", []) + design.get("inc", [])
folders = list(dict.fromkeys(inc + [f.rsplit("/", 1)[0] for f in files if "/" in f] + ["."]))
defines = (design.get("defines") or []) + (bench.get("defines") or [])
print("top=" + shlex.quote(bench["top"]))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("files=(" + " ".join(shlex.quote(f) for f in files) + ")")
print("folders=(" + " ".join(shlex.quote("-I" + f) for f in folders) + ")")
print("defines=(" + " ".join(shlex.quote("-D" + d) for d in defines) + ")")
print("runs=(" + " ".join(shlex.quote(r) for r in bench["plusargs"]) + ")")
PYTHON
) || { echo "bench: cannot read $design"; exit 1; }
eval "$settings"

# The memory and cell models stand in for the kit's
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module "$top" --Mdir "$build/obj" \
  -o bench -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" "${defines[@]}" "${folders[@]}" \
  tb/models/*.sv "${files[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "bench: the bench does not build; see $build/build.log"
  exit 1
}

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.${name//[^A-Za-z0-9_=.,+-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
  code=$?
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  total=$(echo "$total + ${cpu:-0}" | bc)
  verdict=$(grep -v -E "^- |^FIGURE |^\s*$" "$log" | tail -1)
  if [ $code -ne 0 ] || grep -q -E "BENCH FAIL|%Error|%Fatal" "$log" || [ "$verdict" != "BENCH PASS" ]; then
    reason=$(grep -m 1 -E "BENCH FAIL|%Error|%Fatal" "$log" || echo "$verdict")
    printf "FAIL  %-45s %6.2f s  %s\n" "$name" "$wall" "$reason"
    failed=$((failed + 1))
  else
    printf "PASS  %-45s %6.2f s\n" "$name" "$wall"
  fi
  grep "^FIGURE " "$log" || true
done

echo "runs took $total s of processor time together"
if [ "$(echo "$total > 40" | bc)" = 1 ]; then
  echo "note: over the 40 s that the runs are held to"
fi
if [ $failed -ne 0 ]; then
  echo "bench: $failed of ${#runs[@]} runs failed; logs in $build"
  exit 1
fi
echo "bench: all ${#runs[@]} runs pass"
