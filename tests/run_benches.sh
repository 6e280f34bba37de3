#!/usr/bin/env bash
# Bench runner

set -u
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/tb/benches}

# Give the file lists the flow's cell models where the environment names none
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TIMESCALE=1ns/1ps
RUN_LIMIT_S=300

declare -A PERIOD_NS=([csi_partition]=0.8138 [fils_csi]=26.041)

# Runs of each bench, as the design files list them for sign-off
CSI_PARTITION_RUNS=(
  "+test=projection"
  "+test=rb_errors +seed=1"
  "+test=rb_errors +seed=2"
  "+test=resets"
  "+test=layers"
  "+test=rounding"
)

FILS_CSI_RUNS=(
  "+test=short_occasion"
  "+test=workload"
  "+test=ingress"
  "+test=resets"
  "+test=backpressure +seed=3"
)

usage() {
  echo "usage: tests/run_benches.sh [--verilator-only | --simulator-only] [BENCH ...] [-- PLUSARGS]"
  echo "  BENCH is csi_partition or fils_csi (default both); PLUSARGS picks one run, e.g. -- +test=workload"
  echo "  The simulator is started through \$SIM_HOOK (default tools/hooks/simulate) with a source list, a top, a seed and the plusargs."
}

use_verilator=1
use_simulator=1
benches=()
only_run=""
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator-only) use_simulator=0 ;;
    --simulator-only) use_verilator=0 ;;
    -h|--help) usage; exit 0 ;;
    --) shift; only_run="$*"; break ;;
    csi_partition|fils_csi) benches+=("$1") ;;
    *) usage; exit 2 ;;
  esac
  shift
done
[ ${#benches[@]} -eq 0 ] && benches=(csi_partition fils_csi)

# The simulator is started through the tools hook: source list, top, seed, then plusargs
sim_hook=${SIM_HOOK:-tools/hooks/simulate}
sim_seed=${SEED:-1}

passed=0
failed=0
mkdir -p "$BUILD"

# Verilator evaluates the kit's table model of DFFASRHQNx1 in the active region, so the second
# stage of a synchronizer takes the first stage's new value. Its builds read this model ahead
# of the kit file, which becomes a library.
cat > "$BUILD/dffasr_model.v" <<'EOF'
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule
EOF

# Warn about RTL files that a file list leaves out
check_list() {
  local bench=$1 list=tb/$1.f dirs file
  dirs="rtl/common rtl/partition"
  [ "$bench" = fils_csi ] && dirs="$dirs rtl/top"
  for file in $(find $dirs -name '*.sv' 2>/dev/null | sort); do
    grep -qx "$file" "$list" || echo "warning: $list does not name $file"
  done
}

# Judge one run from its log and exit status
judge() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] || return 1
  grep -q "BENCH FAIL" "$log" && return 1
  [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ]
}

report() {
  local result=$1 tool=$2 bench=$3 run=$4 seconds=$5 log=$6
  printf '%-4s %-10s %-14s %-26s %6.1f s  %s\n' "$result" "$tool" "$bench" "$run" "$seconds" "$log"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$log" ] && grep -m 3 "BENCH FAIL\|%Error\|rror:" "$log" | sed 's/^/     /'
  fi
}

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

for bench in "${benches[@]}"; do
  check_list "$bench"
  top=${bench}_tb
  period=${PERIOD_NS[$bench]}
  if [ "$bench" = csi_partition ]; then
    runs=("${CSI_PARTITION_RUNS[@]}")
  else
    runs=("${FILS_CSI_RUNS[@]}")
  fi
  [ -n "$only_run" ] && runs=("$only_run")

  # Verilator, built once for all runs
  if [ $use_verilator -eq 1 ]; then
    obj=$BUILD/verilator_$bench
    echo "building $bench in Verilator"
    sed "s#^\(.*/asap7sc7p5t_SEQ_.*\)#-v \1#" "tb/$bench.f" > "$BUILD/verilator_$bench.f"
    # Registers and memories start from random values, as in the gate-level runs
    if ! verilator --binary --timing --timescale "$TIMESCALE" -Wno-fatal -j "$(nproc)" \
        --x-assign unique --x-initial unique --x-initial-edge \
        --top-module "$top" "$BUILD/dffasr_model.v" -f "$BUILD/verilator_$bench.f" -Mdir "$obj" \
        > "$BUILD/verilator_$bench.log" 2>&1; then
      report FAIL verilator "$bench" build 0 "$BUILD/verilator_$bench.log"
    else
      for run in "${runs[@]}"; do
        name=$(run_name "$run")
        log=$BUILD/verilator_${bench}_${name//[=,]/_}.log
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout "$RUN_LIMIT_S" "$obj/V$top" +verilator+rand+reset+2 +verilator+seed+11 $run "+period_ns=$period" > "$log" 2>&1
        status=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        if judge "$log" $status; then
          report PASS verilator "$bench" "$name" "$seconds" "$log"
        else
          report FAIL verilator "$bench" "$name" "$seconds" "$log"
        fi
      done
    fi
  fi

  # The simulator compiles and runs each run
  if [ $use_simulator -eq 1 ] && [ ! -x "$sim_hook" ]; then
    report FAIL simulator "$bench" "no hook" 0 "$sim_hook"
  elif [ $use_simulator -eq 1 ]; then
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log=$BUILD/simulator_${bench}_${name//[=,]/_}.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout "$RUN_LIMIT_S" "$sim_hook" "tb/$bench.f" "$top" "$sim_seed" $run "+period_ns=$period" > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      if judge "$log" $status; then
        report PASS simulator "$bench" "$name" "$seconds" "$log"
      else
        report FAIL simulator "$bench" "$name" "$seconds" "$log"
      fi
    done
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
