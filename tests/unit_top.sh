#!/usr/bin/env bash
# Top-level unit benches

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/topdp/unit}
TIMESCALE=1ns/1ps
RUN_LIMIT_S=600

BENCHES=(report_quantize beam_select chest_ingress top_datapath)
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

usage() {
  echo "usage: tests/unit_top.sh [--verilator-only] [--corrupt] [--seed N] [BENCH ...]"
  echo "  BENCH is one of: ${BENCHES[*]} (default all)"
  echo "  --corrupt spoils one expected value in each vector file, so every bench must fail"
  echo "  The simulator is the command in \$SIMULATOR, else SIM_RUN of tools/tools.mk."
}

use_simulator=1
vector_options=()
benches=()
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator-only) use_simulator=0 ;;
    --corrupt) vector_options+=(--corrupt) ;;
    --seed) shift; vector_options+=(--seed "$1") ;;
    -h|--help) usage; exit 0 ;;
    report_quantize|beam_select|chest_ingress|top_datapath) benches+=("$1") ;;
    *) usage; exit 2 ;;
  esac
  shift
done
[ ${#benches[@]} -eq 0 ] && benches=("${BENCHES[@]}")

simulator=${SIMULATOR:-}
if [ -z "$simulator" ] && grep -q '^SIM_RUN' tools/tools.mk 2>/dev/null; then
  simulator=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM_RUN)' print-sim)
fi

passed=0
failed=0
mkdir -p "$BUILD"

# Make the vectors from the reference model
vectors=$BUILD/vectors
if ! python3 tb/unit/gen_top_vectors.py "$vectors" "${vector_options[@]}"; then
  echo "0 passed, 1 failed"
  exit 1
fi
vectors=$(cd "$vectors" && pwd)

# The top bench runs the top's RTL with partition stand-ins
sources() {
  case "$1" in
    beam_select)
      echo rtl/common/clock_gate.sv
      echo rtl/top/beam_select.sv
      echo "$CELLS"/asap7sc7p5t_SEQ_RVT_TT_220101.v
      ;;
    report_quantize) echo rtl/top/report_quantize.sv ;;
    chest_ingress) echo rtl/top/chest_ingress.sv ;;
    top_datapath)
      ls rtl/common/*.sv rtl/top/*.sv tb/models/fakeram_256x*.v views/core_pll.sv
      ls "$CELLS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$CELLS"/asap7sc7p5t_SEQ_RVT_TT_220101.v
      echo tb/unit/csi_partition_standin.sv
      ;;
  esac
  echo "tb/unit/$1_tb.sv"
}

plusarg() {
  case "$1" in
    beam_select) echo "+vectors=$vectors/select.hex" ;;
    report_quantize) echo "+vectors=$vectors/quantize.hex" ;;
    chest_ingress|top_datapath) echo "+vectors=$vectors" ;;
  esac
}

# Pass a run on its exit status and its closing PASS line
judge() {
  local log=$1 status=$2 bench=$3
  [ "$status" -eq 0 ] && grep -q "^[a-z]*: PASS$" "$log" && ! grep -q ": FAIL" "$log"
}

report() {
  local result=$1 tool=$2 bench=$3 log=$4
  printf '%-4s %-10s %-16s %s\n' "$result" "$tool" "$bench" "$log"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$log" ] && grep -m 3 "got\|FAIL\|%Error\|rror:" "$log" | sed 's/^/     /'
  fi
}

for bench in "${benches[@]}"; do
  top=${bench}_tb
  list=$BUILD/$bench.f
  sources "$bench" > "$list"

  # Verilator
  obj=$BUILD/verilator_$bench
  log=$BUILD/verilator_$bench.log
  echo "running $bench in Verilator"
  if ! verilator --binary --timing --assert --timescale "$TIMESCALE" -Wno-fatal -j "$(nproc)" \
      --top-module "$top" -f "$list" -Mdir "$obj" > "$BUILD/verilator_${bench}_build.log" 2>&1; then
    report FAIL verilator "$bench" "$BUILD/verilator_${bench}_build.log"
  else
    timeout "$RUN_LIMIT_S" "$obj/V$top" "$(plusarg "$bench")" > "$log" 2>&1
    status=$?
    if judge "$log" $status "$bench"; then
      report PASS verilator "$bench" "$log"
    else
      report FAIL verilator "$bench" "$log"
    fi
  fi

  # The simulator
  [ $use_simulator -eq 1 ] || continue
  log=$BUILD/simulator_$bench.log
  if [ -z "$simulator" ]; then
    report FAIL simulator "$bench" "no command: set SIMULATOR or SIM_RUN in tools/tools.mk"
    continue
  fi
  echo "running $bench in the simulator"
  # shellcheck disable=SC2086
  timeout "$RUN_LIMIT_S" $simulator -f "$list" --top "$top" "$(plusarg "$bench")" > "$log" 2>&1
  status=$?
  if judge "$log" $status "$bench"; then
    report PASS simulator "$bench" "$log"
  else
    report FAIL simulator "$bench" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
