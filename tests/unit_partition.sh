#!/usr/bin/env bash
# Partition unit benches in both simulators

set -u
cd "$(dirname "$0")/.."

work=build/part/unit
mkdir -p "$work"

# The simulator is started through the tools hook: source list, top, seed, then options
sim_hook=${SIM_HOOK:-tools/hooks/simulate}
sim_seed=${SEED:-1}
passed=0
failed=0

# Regenerate the vectors when the model is newer
if [ ! -f tests/cases/unit_partition/lane_cov.hex ] || [ -n "$(find model/fixed.py model/accumulate.py model/projection.py model/reduction.py -newer tests/cases/unit_partition/lane_cov.hex)" ]; then
  python3 tests/cases/gen_unit_partition.py || exit 1
fi

record() {
  local name=$1
  local status=$2
  local log=$3
  if [ "$status" -eq 0 ] && grep -q " 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "unit_partition: $name ok ($(grep -o '[0-9]* passed, [0-9]* failed' "$log" | tail -1))"
  else
    failed=$((failed + 1))
    echo "unit_partition: $name FAILED, log in $log"
    grep -E "FAIL|Error|error" "$log" | head -5
  fi
}

run_bench() {
  local name=$1
  local top=$2
  local lanes=$3
  shift 3
  local sources=("$@")
  local tag=$name
  local params=()
  if [ -n "$lanes" ]; then
    tag=${name}_$lanes
    params=(-GLANES="$lanes")
  fi

  # Run it in the simulator
  printf '%s\n' "${sources[@]}" > "$work/$tag.f"
  echo "unit_partition: $tag in the simulator"
  "$sim_hook" "$work/$tag.f" "$top" "$sim_seed" "${params[@]}" > "$work/$tag.sim.log" 2>&1
  record "$tag (simulator)" $? "$work/$tag.sim.log"

  # Run it in Verilator
  echo "unit_partition: $tag in Verilator"
  rm -rf "$work/$tag.obj"
  if verilator --binary --timing --assert -Wno-fatal -Wno-DECLFILENAME --top-module "$top" "${params[@]}" \
       -Mdir "$work/$tag.obj" -o bench "${sources[@]}" > "$work/$tag.build.log" 2>&1; then
    "$work/$tag.obj/bench" > "$work/$tag.verilator.log" 2>&1
    record "$tag (Verilator)" $? "$work/$tag.verilator.log"
  else
    record "$tag (Verilator)" 1 "$work/$tag.build.log"
  fi
}

run_bench mac_lane_tb mac_lane_tb "" rtl/partition/booth_rows.sv rtl/partition/carry_save_reduce.sv rtl/partition/mac_lane.sv tb/unit/mac_lane_tb.sv
for lanes in 3 8 9; do
  run_bench covariance_store_tb covariance_store_tb "$lanes" tb/models/fakeram_256x128.v rtl/common/sram_256x128.sv \
    rtl/partition/covariance_store.sv tb/unit/covariance_store_tb.sv
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
