#!/usr/bin/env bash
# Integration steps
#
# A step that fails passes the run only when signoff/pending lists its name
# as a key, with the reason.

set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
listed=0

pending_row() {
  grep -E "^$1[[:space:]]" signoff/pending 2> /dev/null
}

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "ci: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
    passed=$(( passed + 1 ))
    return 0
  fi
  tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  local row
  if row=$(pending_row "$name"); then
    echo "ci: $name failed, listed in signoff/pending: ${row#"$name"}"
    listed=$(( listed + 1 ))
  else
    echo "ci: $name FAILED after $(( $(date +%s) - start )) s (log $logs/$name.log)"
    failed=$(( failed + 1 ))
  fi
  return 1
}

signoff_function() {
  signoff run "signoff/$1.toml" --only lock,design,bench,mutants
}

flow_level() {
  make --no-print-directory -f flow/flow.mk "$1" NUM_CORES="$cores"
}

early_level() {
  signoff run "signoff/$1.toml" --early "build/$1/place/$1.def"
}

# Start the layout flow of both levels, the longest step, in the background
( step flow_csi_partition flow_level csi_partition \
    && step flow_fils_csi flow_level fils_csi
  echo "$passed $failed $listed" > "$logs/flow.counts" ) &
flow_job=$!

# Model, unit benches and the level benches
step bank_schedule python3 tests/check_bank_schedule.py
step floorplan_check_cases python3 tests/cases/floorplan/test_check_floorplan.py
step unit_clocking tests/unit_clocking.sh
step unit_partition tests/unit_partition.sh
step unit_eigensolver tests/unit_eigensolver.sh
step unit_top tests/unit_top.sh
step benches tests/run_benches.sh
step function_csi_partition signoff_function csi_partition
step function_fils_csi signoff_function fils_csi

# Layout checks once the flow is done
wait $flow_job
read -r flow_passed flow_failed flow_listed < "$logs/flow.counts"
passed=$(( passed + flow_passed ))
failed=$(( failed + flow_failed ))
listed=$(( listed + flow_listed ))
step early_csi_partition early_level csi_partition
step early_fils_csi early_level fils_csi
step floorplan_check python3 scripts/check_floorplan.py --build build

echo "ci: $listed failed steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
