#!/usr/bin/env bash
# Eigensolver unit bench and accuracy check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/eigen/unit}
sim_hook=${SIM_HOOK:-$root/tools/hooks/simulate}
seed=${SEED:-1}
cases=$root/tests/cases/unit_eigensolver
passed=0
failed=0

mkdir -p "$build"
cd "$root" || exit 1

# Judge a log by its last verdict line
judge() {
  local name=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "  $name: pass ($(grep -E '^FIGURE' "$log" | tail -n 1))"
    passed=$((passed + 1))
  else
    echo "  $name: FAIL (see $log)"
    grep -E 'FAIL|Error|error' "$log" | head -n 20 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Vectors from the model
echo "== vectors"
python3 "$root/tests/cases/gen_unit_eigensolver.py" > "$build/gen.log" 2>&1
status=$?
sed 's/^/  /' "$build/gen.log"
if [ "$status" -ne 0 ]; then
  echo "  vector generation FAIL (see $build/gen.log)"
  failed=$((failed + 1))
fi

# Source list
cat > "$build/lanczos.f" <<EOF
$root/tb/models/fakeregfile_64x64.v
$root/rtl/common/regfile_64x64.sv
$root/rtl/partition/carry_save_reduce.sv
$root/rtl/partition/scalar_multiplier.sv
$root/rtl/partition/float_unit.sv
$root/rtl/partition/tridiagonal_solve.sv
$root/rtl/partition/lanczos.sv
$root/tb/unit/lanczos_tb.sv
EOF

echo "== lanczos_tb, LANES 8"

# Run in the simulator
log=$build/lanczos_tb_sim.log
if [ -x "$sim_hook" ]; then
  echo "  simulator, seed $seed"
  "$sim_hook" "$build/lanczos.f" lanczos_tb "$seed" > "$log" 2>&1
  judge "lanczos_tb simulator" "$log" $?
else
  echo "no simulator hook at $sim_hook" > "$log"
  judge "lanczos_tb simulator" "$log" 1
fi

# Run in Verilator
log=$build/lanczos_tb_verilator.log
echo "  verilator"
{
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module lanczos_tb --Mdir "$build/lanczos_tb_obj" -o lanczos_tb -j 8 \
    -f "$build/lanczos.f" &&
  "$build/lanczos_tb_obj/lanczos_tb" "+cases=$cases" "+seed=$seed"
} > "$log" 2>&1
judge "lanczos_tb verilator" "$log" $?

# Fewer lanes stretch the step; Verilator only
for lanes in 3 5; do
  log=$build/lanczos_tb_lanes${lanes}.log
  echo "== lanczos_tb, LANES $lanes, verilator"
  {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module lanczos_tb -GLANES=$lanes --Mdir "$build/lanczos_tb_lanes${lanes}_obj" -o lanczos_tb -j 8 \
      -f "$build/lanczos.f" &&
    "$build/lanczos_tb_lanes${lanes}_obj/lanczos_tb" "+cases=$cases" "+seed=$seed"
  } > "$log" 2>&1
  judge "lanczos_tb verilator, LANES $lanes" "$log" $?
done

# Accuracy of the model against a floating-point reference
echo "== accuracy"
log=$build/accuracy.log
python3 "$root/tests/accuracy_eigensolver.py" > "$log" 2>&1
status=$?
sed 's/^/  /' "$log"
if [ "$status" -eq 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
