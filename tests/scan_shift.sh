#!/usr/bin/env bash
# Gate-level scan shift

set -u
cd "$(dirname "$0")/.."

BUILD=${GATESIM_BUILD:-build/gatesim}/scan
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CPUS=${GATESIM_CPUS:-0-2}
RUN_LIMIT_S=900

usage() {
  echo "usage: tests/scan_shift.sh [--level LEVEL] [--corrupt CHAIN] [PARTITION_NETLIST [TOP_NETLIST]]"
  echo "  LEVEL is csi_partition or fils_csi (default both)"
  echo "  The netlists default to build/csi_partition/final/csi_partition.v and build/fils_csi/final/fils_csi.v."
  echo "  --corrupt ties low the scan enable of the middle register of one chain, in a copy of the netlist:"
  echo "  chains 0 to 7 are the partition's (top chains CHAIN + 8p follow), 32 to 39 the top's own."
  echo "  The simulator is the command in \$SIMULATOR, else SIM_RUN of tools/tools.mk. It runs on the CPUs"
  echo "  in \$GATESIM_CPUS (default 0-2)."
}

levels=()
corrupt=""
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --level) shift; levels+=("$1") ;;
    --corrupt) shift; corrupt=$1 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) netlists+=("$1") ;;
  esac
  shift
done
[ ${#levels[@]} -eq 0 ] && levels=(csi_partition fils_csi)
partition_netlist=${netlists[0]:-build/csi_partition/final/csi_partition.v}
top_netlist=${netlists[1]:-build/fils_csi/final/fils_csi.v}
case "$corrupt" in
  ""|[0-7]|3[2-9]) ;;
  *) echo "--corrupt takes a chain from 0 to 7 or from 32 to 39"; exit 2 ;;
esac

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
  for file in "$CELLS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$CELLS"/empty.v tb/gate/shift_cells.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$cells/${vt}_$(basename "$file")"
  done
done

# Spoil the chosen chain in a copy of its netlist
if [ -n "$corrupt" ]; then
  mkdir -p "$BUILD/corrupt"
  if [ "$corrupt" -lt 8 ]; then
    python3 tb/gate/gate_netlist.py break-scan "$partition_netlist" "$corrupt" "$BUILD/corrupt/csi_partition.v" || exit 1
    partition_netlist=$BUILD/corrupt/csi_partition.v
  else
    python3 tb/gate/gate_netlist.py break-scan "$top_netlist" "$corrupt" "$BUILD/corrupt/fils_csi.v" || exit 1
    top_netlist=$BUILD/corrupt/fils_csi.v
  fi
fi

for level in "${levels[@]}"; do
  start=$(date +%s.%N)
  run=$BUILD/$level
  mkdir -p "$run"
  case "$level" in
    csi_partition) netlist=$partition_netlist; inner=() ;;
    fils_csi) netlist=$top_netlist; inner=(--partition "$partition_netlist") ;;
    *) usage; exit 2 ;;
  esac
  missing=""
  for file in "$netlist" "${inner[@]:1}"; do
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

  # Trace the chains in the netlist
  echo "tracing the scan chains of $level in $netlist"
  python3 tb/gate/gate_netlist.py chains "$netlist" "${inner[@]}" --include "$run/scan_chains.svh" > "$run/chains.log" 2>&1
  status=$?
  cat "$run/chains.log"
  if [ $status -ne 0 ]; then
    report FAIL "$level" "$(echo "$(date +%s.%N) - $start" | bc)" "broken chains, see $run/chains.log"
    continue
  fi

  # List the sources: bench, netlists, memories, PLL and cells
  {
    echo "$PWD/tb/gate/scan_checker.sv"
    echo "$PWD/tb/gate/${level}_scan_tb.sv"
    realpath "$netlist"
    if [ "$level" = fils_csi ]; then
      realpath "$partition_netlist"
      echo "$PWD/views/core_pll.sv"
      echo "$PWD/tb/models/fakeram_256x64.v"
    fi
    echo "$PWD/tb/models/fakeram_256x128.v"
    echo "$PWD/tb/models/fakeregfile_64x64.v"
    ls "$cells"/*.v
    echo "+incdir+$run"
    echo "+nospecify"
  } > "$run/sources.f"

  # Shift the pattern through every chain
  echo "shifting $level in the simulator"
  log=$run/scan_shift.log
  # shellcheck disable=SC2086
  (cd "$run" && timeout "$RUN_LIMIT_S" taskset -c "$CPUS" $simulator -f "$run/sources.f" --top "${level}_scan_tb") 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -eq 0 ] && [ "$(grep -c '^SCAN PASS$' "$log")" -eq 1 ] && ! grep -q 'FAIL' "$log"; then
    report PASS "$level" "$seconds" "$(grep -c '^chain .* PASS ' "$log") chains, log $log"
  else
    report FAIL "$level" "$seconds" "$(grep -c '^chain .* FAIL ' "$log") chains failed, log $log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
