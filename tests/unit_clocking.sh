#!/usr/bin/env bash
# Clocking unit benches

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/infra/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sim_hook=${SIM_HOOK:-$root/tools/hooks/simulate}
seed=${SEED:-1}
passed=0
failed=0

mkdir -p "$build"

# Source lists
cat > "$build/pll_control.f" <<EOF
$root/views/core_pll.sv
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$root/rtl/common/sync_cell.sv
$root/rtl/common/clock_gate.sv
$root/rtl/top/pll_control.sv
$root/tb/unit/pll_control_tb.sv
EOF

cat > "$build/clock_reset.f" <<EOF
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$root/rtl/common/sync_cell.sv
$root/rtl/common/clock_mux.sv
$root/rtl/common/clock_gate.sv
$root/rtl/common/clock_buffer.sv
$root/rtl/top/clock_reset.sv
$root/rtl/top/sample_station.sv
$root/tb/unit/clock_reset_tb.sv
EOF

# Verilator evaluates the kit's table model of DFFASRHQNx1 in the active
# region, so the second stage of a chain takes the first stage's new value.
# Its runs use this model instead, read ahead of the kit file as a library.
cat > "$build/dffasr_model.v" <<'EOF'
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

# Judge a log by its last verdict line
judge() {
  local name=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "  $name: pass"
    passed=$((passed + 1))
  else
    echo "  $name: FAIL (see $log)"
    grep -E 'FAIL|Error|error' "$log" | head -n 20 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for bench in pll_control clock_reset; do
  top=${bench}_tb
  echo "== $top"

  # Run in the simulator
  log=$build/${top}_sim.log
  if [ -x "$sim_hook" ]; then
    echo "  simulator, seed $seed"
    "$sim_hook" "$build/$bench.f" "$top" "$seed" > "$log" 2>&1
    judge "$top simulator" "$log" $?
  else
    echo "no simulator hook at $sim_hook" > "$log"
    judge "$top simulator" "$log" 1
  fi

  # Run in Verilator
  log=$build/${top}_verilator.log
  echo "  verilator"
  sed "s#^$cells/asap7sc7p5t_SEQ#-v $cells/asap7sc7p5t_SEQ#" "$build/$bench.f" > "$build/${bench}_verilator.f"
  {
    verilator --binary --timing -Wno-fatal --x-initial-edge --timescale 1ns/1ps \
      --top-module "$top" --Mdir "$build/${top}_obj" -o "$top" \
      "$build/dffasr_model.v" -f "$build/${bench}_verilator.f" &&
    "$build/${top}_obj/$top"
  } > "$log" 2>&1
  judge "$top verilator" "$log" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
