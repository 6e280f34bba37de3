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
rm -f "$logs"/*.counts

pending_row() {
  grep -E "^$1[[:space:]]" signoff/pending 2> /dev/null
}

# Run one step, print its outcome and count it in the group's file
step() {
  local group=$1
  local name=$2
  shift 2
  local start
  start=$(date +%s)
  echo "ci: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
    echo passed >> "$logs/$group.counts"
    return 0
  fi
  tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  local row
  if row=$(pending_row "$name"); then
    echo "ci: $name failed after $(( $(date +%s) - start )) s, listed in signoff/pending: ${row#"$name"}"
    echo listed >> "$logs/$group.counts"
  else
    echo "ci: $name FAILED after $(( $(date +%s) - start )) s (log $logs/$name.log)"
    echo failed >> "$logs/$group.counts"
  fi
  return 1
}

signoff_function() {
  signoff run "signoff/$1.toml" --only lock,design,bench --out "build/signoff/$1.function"
}

# The mutant run repeats every bench run for each mutant; it is bounded so
# that CI ends even when it does not
signoff_mutants() {
  timeout "$2" signoff run "signoff/$1.toml" --only mutants -j 6 --out "build/signoff/$1.mutants"
}

# Line and branch coverage of a level's bench, by the sign-off's coverage check
signoff_coverage() {
  local out="build/signoff/$1.coverage"
  mkdir -p build/signoff
  signoff run "signoff/$1.toml" --only coverage --out "$out" | tee "$out.log"
  grep -q '^PASS  coverage' "$out.log"
}

flow_level() {
  make --no-print-directory -f flow/flow.mk "$1" NUM_CORES="$cores"
}

# Worst setup and hold slack of the routed level, from the final stage check
routed_slack() {
  local line
  line=$(grep 'check: worst setup slack' "build/$1/logs/final_check.log") || {
    echo "no slack line in build/$1/logs/final_check.log"
    return 1
  }
  echo "$line"
  awk '{ setup = $5; hold = $13; exit !(setup >= 0 && hold >= 0) }' <<< "$line"
}

# Router DRC violations left in the routed level
routed_drc() {
  local count
  count=$(cat "build/$1/route/drc_count") || return 1
  echo "$count router DRC violations"
  head -n 12 "build/$1/route/drc.rpt"
  [ "$count" -eq 0 ]
}

# Clock gates of the routed level; the top's lock gate belongs to the clock source
clock_gating_level() {
  local source=()
  [ "$1" = fils_csi ] && source=(--source-gate 'u_clock_reset\.u_lock_gate\.')
  python3 scripts/clock_gating.py "build/$1/final/$1.v" --top "$1" "${source[@]}"
}

clocks_level() {
  make --no-print-directory -f flow/flow.mk LEVEL="$1" clocks NUM_CORES="$cores"
}

equiv_level() {
  make --no-print-directory -f flow/flow.mk LEVEL="$1" equiv NUM_CORES="$cores"
}

early_level() {
  signoff run "signoff/$1.toml" --early "build/$1/place/$1.def" --out "build/signoff/$1.early"
}

# Layout flow of both levels to GDS, then the checks on the placed and routed levels
(
  step layout flow_csi_partition flow_level csi_partition
  step layout csi_partition:routing routed_drc csi_partition
  step layout csi_partition:slack routed_slack csi_partition
  step layout flow_fils_csi flow_level fils_csi
  step layout fils_csi:routing routed_drc fils_csi
  step layout fils_csi:slack routed_slack fils_csi
  step layout early_csi_partition early_level csi_partition
  step layout early_fils_csi early_level fils_csi
  step layout floorplan_check python3 scripts/check_floorplan.py --build build
  step layout equiv_csi_partition equiv_level csi_partition
  step layout equiv_fils_csi equiv_level fils_csi
  step layout layout_check python3 scripts/check_layout.py --build build
  step layout clocks_csi_partition clocks_level csi_partition
  step layout clocks_fils_csi clocks_level fils_csi
  step layout clock_gating_csi_partition clock_gating_level csi_partition
  step layout clock_gating_fils_csi clock_gating_level fils_csi
  step layout scan_shift tests/scan_shift.sh
  step layout reset_xcheck tests/reset_xcheck.sh
) &
layout_job=$!

# Mutants of both levels, beside the rest
(
  step mutants mutants_csi_partition signoff_mutants csi_partition 45m
  step mutants mutants_fils_csi signoff_mutants fils_csi 45m
) &
mutants_job=$!

# Coverage of both levels' benches, beside the rest; the step names are the
# sign-off check's, so that a miss is listed by the same row
(
  step coverage csi_partition:coverage signoff_coverage csi_partition
  step coverage fils_csi:coverage signoff_coverage fils_csi
) &
coverage_job=$!

# Model, unit benches, the level benches in the simulator, and the sign-off's
# function checks, which run the benches in Verilator
step checks bank_schedule python3 tests/check_bank_schedule.py
step checks floorplan_check_cases python3 tests/cases/floorplan/test_check_floorplan.py
step checks layout_check_cases python3 tests/cases/layout/test_check_layout.py
step checks clock_gating_cases python3 tests/cases/clock_gating/test_clock_gating.py
step checks unit_clocking tests/unit_clocking.sh
step checks unit_partition tests/unit_partition.sh
step checks unit_eigensolver tests/unit_eigensolver.sh
step checks unit_top tests/unit_top.sh
step checks rtl_readers tests/rtl_readers.sh
step checks benches_simulator tests/run_benches.sh --simulator-only
step checks function_csi_partition signoff_function csi_partition
step checks function_fils_csi signoff_function fils_csi

wait $layout_job
wait $mutants_job
wait $coverage_job

passed=$(cat "$logs"/*.counts | grep -c '^passed$')
failed=$(cat "$logs"/*.counts | grep -c '^failed$')
listed=$(cat "$logs"/*.counts | grep -c '^listed$')
echo "ci: $listed failed steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
