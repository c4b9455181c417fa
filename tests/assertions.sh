#!/bin/bash
# Runs every run of the bench with the invariant checkers bound into the design.
# Usage: tests/assertions.sh [design.json]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-design.json}
build=${ASSERTIONS_BUILD:-$root/build/assertions}
threads=4
cd "$root"
mkdir -p "$build"

# Sources, bench and runs from the design file, as the bench script reads them
settings=$(python3 - "$design" <<'PYTHON'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
inc = bench.get("inc", []) + design.get("inc", [])
folders = list(dict.fromkeys(inc + [f.rsplit("/", 1)[0] for f in files if "/" in f] + ["."]))
defines = (design.get("defines") or []) + (bench.get("defines") or [])
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("files=(" + " ".join(shlex.quote(f) for f in files) + ")")
print("folders=(" + " ".join(shlex.quote("-I" + f) for f in folders) + ")")
print("defines=(" + " ".join(shlex.quote("-D" + d) for d in defines) + ")")
print("runs=(" + " ".join(shlex.quote(r) for r in bench["plusargs"]) + ")")
PYTHON
) || { echo "assertions: cannot read $design"; exit 1; }
eval "$settings"

# Checkers and harness after the bench
verilator --binary --timing --assert --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module assertions_tb \
  --Mdir "$build/obj" -o assertions -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
  "${defines[@]}" "${folders[@]}" tb/models/*.sv "${files[@]}" tests/checkers/*.sv tests/assertions_tb.sv \
  > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "assertions: the harness does not build; see $build/build.log"
  echo "assertions: 0 passed, ${#runs[@]} failed"
  exit 1
}

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.${name//[^A-Za-z0-9_=.,+-]/_}.log"
  # shellcheck disable=SC2086
  "$build/obj/assertions" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
  code=$?
  verdict=$(grep -v -E "^- |^FIGURE |^CHECKS |^\s*$" "$log" | tail -1)

  # A run whose checks never came on has judged nothing
  if grep -q "Assertion failed in .*u_checks" "$log"; then
    reason="assertion: $(grep -m 1 "Assertion failed in .*u_checks" "$log")"
  elif ! grep -q "^CHECKS ON" "$log"; then
    reason="the checks never came on: $verdict"
  elif [ $code -ne 0 ] || grep -q -E "BENCH FAIL|%Error|%Fatal" "$log" || [ "$verdict" != "BENCH PASS" ]; then
    reason="bench: $(grep -m 1 -E "BENCH FAIL|%Error|%Fatal" "$log" || echo "$verdict")"
  else
    reason=""
  fi

  if [ -n "$reason" ]; then
    printf "FAIL  %-45s %s\n" "$name" "$reason"
    failed=$((failed + 1))
  else
    printf "PASS  %-45s %s\n" "$name" "$(grep -m 1 "^CHECKS ON" "$log")"
    passed=$((passed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "logs in $build"
fi
echo "assertions: $passed passed, $failed failed"
[ $failed -eq 0 ]
