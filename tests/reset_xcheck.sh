#!/usr/bin/env bash
# Gate-level reset from unknown state

set -u
cd "$(dirname "$0")/.."

BUILD=${GATESIM_BUILD:-build/gatesim}/reset
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CPUS=${GATESIM_CPUS:-0-2}
RUN_LIMIT_S=900

# Handshake and status outputs that must be known once reset has ended
PARTITION_CONTROLS=(chan_ready beam_ready ctrl_ready coef_valid power_valid status_busy status_done)
TOP_CONTROLS=(chest_ready csi_valid sample_out_valid pll_lock clk_out_north clk_out_east)
for partition in 0 1 2 3; do
  for port in "${PARTITION_CONTROLS[@]}"; do
    TOP_CONTROLS+=("dut.u_partition$partition.$port")
  done
done

usage() {
  echo "usage: tests/reset_xcheck.sh [--level LEVEL] [--corrupt] [PARTITION_NETLIST [TOP_NETLIST]]"
  echo "  LEVEL is csi_partition or fils_csi (default both)"
  echo "  The netlists default to build/csi_partition/final/csi_partition.v and build/fils_csi/final/fils_csi.v."
  echo "  --corrupt feeds the register behind chan_ready (partition) and chest_ready (top) from its own"
  echo "  output, in copies of the netlists, so that reset never reaches it."
  echo "  The simulator is the command in \$SIMULATOR, else SIM_RUN of tools/tools.mk. It runs on the CPUs"
  echo "  in \$GATESIM_CPUS (default 0-2)."
}

levels=()
corrupt=0
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --level) shift; levels+=("$1") ;;
    --corrupt) corrupt=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) netlists+=("$1") ;;
  esac
  shift
done
[ ${#levels[@]} -eq 0 ] && levels=(csi_partition fils_csi)
partition_netlist=${netlists[0]:-build/csi_partition/final/csi_partition.v}
top_netlist=${netlists[1]:-build/fils_csi/final/fils_csi.v}

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && grep -q '^SIM_RUN' tools/tools.mk 2>/dev/null; then
  simulator=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM_RUN)' print-sim)
fi

passed=0
failed=0
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

report() {
  local result=$1 level=$2 seconds=$3 note=$4
  printf '%-4s %-14s %6.1f s  %s\n' "$result" "$level" "$seconds" "$note"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Make the cell models for every threshold voltage
# The platform has models of the RVT cells only. The LVT and SLVT cells have
# the same functions, so the models are copied under their names.
cells=$BUILD/cells
mkdir -p "$cells"
for vt in R L SL; do
  for file in "$CELLS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$CELLS"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$CELLS"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$cells/${vt}_$(basename "$file")"
  done
done

# Take the first control output of each level out of reset, in copies of the netlists
if [ $corrupt -eq 1 ]; then
  mkdir -p "$BUILD/corrupt"
  if [ -f "$partition_netlist" ]; then
    python3 tb/gate/gate_netlist.py unreset "$partition_netlist" "${PARTITION_CONTROLS[0]}" "$BUILD/corrupt/csi_partition.v" || exit 1
    partition_netlist=$BUILD/corrupt/csi_partition.v
  fi
  if [ -f "$top_netlist" ]; then
    python3 tb/gate/gate_netlist.py unreset "$top_netlist" "${TOP_CONTROLS[0]}" "$BUILD/corrupt/fils_csi.v" || exit 1
    top_netlist=$BUILD/corrupt/fils_csi.v
  fi
fi

# Write the bench's list of control outputs, index 0 first
control_list() {
  local ports=("$@") reversed=() index
  for ((index = ${#ports[@]} - 1; index >= 0; index--)); do
    reversed+=("${ports[$index]}")
  done
  echo "localparam int CONTROLS = ${#ports[@]};"
  echo "wire [CONTROLS-1:0] control = {$(IFS=,; echo "${reversed[*]}" | sed 's/,/, /g')};"
  printf 'localparam string CONTROL_NAME [CONTROLS] = '"'"'{%s};\n' \
    "$(printf '"%s", ' "${ports[@]#dut.}" | sed 's/, $//')"
}

for level in "${levels[@]}"; do
  start=$(date +%s.%N)
  run=$BUILD/$level
  mkdir -p "$run"
  case "$level" in
    csi_partition) netlists=("$partition_netlist"); control_list "${PARTITION_CONTROLS[@]}" > "$run/control_outputs.svh" ;;
    fils_csi) netlists=("$top_netlist" "$partition_netlist"); control_list "${TOP_CONTROLS[@]}" > "$run/control_outputs.svh" ;;
    *) usage; exit 2 ;;
  esac
  missing=""
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    report FAIL "$level" 0 "no netlist:$missing"
    continue
  fi
  if [ -z "$simulator" ]; then
    report FAIL "$level" 0 "no simulator: set SIMULATOR or SIM_RUN in tools/tools.mk"
    continue
  fi

  # List the sources: bench, netlists, memories, PLL and cells
  {
    echo "$PWD/tb/gate/${level}_reset_tb.sv"
    realpath "${netlists[@]}"
    if [ "$level" = fils_csi ]; then
      echo "$PWD/views/core_pll.sv"
      echo "$PWD/tb/models/fakeram_256x64.v"
    fi
    echo "$PWD/tb/models/fakeram_256x128.v"
    echo "$PWD/tb/models/fakeregfile_64x64.v"
    ls "$cells"/*.v
    echo "+incdir+$run"
    echo "+nospecify"
  } > "$run/sources.f"

  # Run from the all-X start through reset
  echo "resetting $level in the simulator"
  log=$run/reset_xcheck.log
  # shellcheck disable=SC2086
  (cd "$run" && timeout "$RUN_LIMIT_S" taskset -c "$CPUS" $simulator -f "$run/sources.f" --top "${level}_reset_tb") 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -eq 0 ] && [ "$(grep -c '^XCHECK PASS$' "$log")" -eq 1 ] && ! grep -q 'FAIL' "$log"; then
    report PASS "$level" "$seconds" "$(grep -c ': known$' "$log") outputs known, log $log"
  else
    report FAIL "$level" "$seconds" "$(grep -c ': UNKNOWN$' "$log") outputs unknown, log $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
