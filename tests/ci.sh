#!/bin/bash
# Runs every check of a landing in turn and ends with a count of passes and failures.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
log_folder=build/ci
mkdir -p "$log_folder"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_folder/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - started)) s, last lines of $log_folder/$name.log:"
    tail -n 40 "$log_folder/$name.log" | sed 's/^/   | /'
  fi
}

step tools make -s check-tools
step lock signoff lock
step partition-function signoff run signoff/cq_partition.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/cq_partition
step top-function signoff run signoff/arad_cq.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/arad_cq
step assertions bash tests/assertions.sh
step latency bash tests/latency.sh
step merge bash tests/merge.sh
step partition bash tests/partition.sh
step registers bash tests/registers.sh
step register-port bash tests/register_port.sh
step topk bash tests/topk.sh
step descriptors bash tests/descriptors.sh
step commit-order bash tests/commit_order.sh
step query-stream bash tests/query_stream.sh
step four-state bash tools/four_state.sh
step partition-placement make ci-flow
step partition-equivalence make ci-equivalence
step partition-floorplan make check-floorplan
step partition-early make ci-early-partition
step top-early make ci-early-top

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
