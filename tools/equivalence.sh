#!/bin/bash
# Proves a placed or routed netlist equal to the RTL, with scan held off:
#   tools/equivalence.sh BLOCK TOP DATABASE STAGES RTL...
# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder with the
# inputs one folder below.
set -euo pipefail
block=$1 top=$2 database=$3 stages=$4
shift 4
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=$(realpath -m ${BUILD_DIR:-build/$block}/equivalence)
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for flavor in LVT RVT SLVT; do
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz"
              "$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
done
for macro in ${EQUIVALENCE_MACROS:-}; do
  libraries+=("$platform/lib/NLDM/$macro.lib")
done

# Reference from the RTL, scan outputs removed
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
remove_flags=()
for port in ${EQUIVALENCE_REMOVE_PORTS:-}; do
  remove_flags+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${remove_flags[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

# Netlist of the layout
BLOCK=$block BUILD_DIR=${BUILD_DIR:-build/$block} THREADS=${THREADS:-8} EQUIVALENCE_DB=$database EQUIVALENCE_NETLIST="$work/in/net.v" \
  laypnr -threads "${THREADS:-8}" -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${EQUIVALENCE_CLOCKS:-'clk'}]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-8}"
  echo "budget_wall_s: ${EQUIVALENCE_SECONDS:-1800}"
  echo "report_json: 'report.json'"
  if [ -n "${EQUIVALENCE_EXTRA:-}" ]; then
    echo "$EQUIVALENCE_EXTRA"
  fi
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 15 eqcheck.log
exit $status
