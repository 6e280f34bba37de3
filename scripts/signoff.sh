#!/usr/bin/env bash
# Whole sign-off of both levels
#
# Every step runs even when an earlier one fails, so that one run shows all
# that is open. The partition is signed off first, since the top's levels
# check reads the partition's verdict.

set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-4}
logs=build/signoff_logs
mkdir -p "$logs"
results=()

# Run one step and keep its outcome
run_step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "signoff: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    results+=("PASS  $name  $(( $(date +%s) - start )) s")
  else
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    results+=("FAIL  $name  $(( $(date +%s) - start )) s  (log $logs/$name.log)")
  fi
  echo "signoff: ${results[-1]}"
}

flow_all() {
  make --no-print-directory -f flow/flow.mk all NUM_CORES="$cores"
}

equiv_level() {
  make --no-print-directory -f flow/flow.mk LEVEL="$1" equiv NUM_CORES="$cores"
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

# The command's verdict is its last line; only SIGNOFF PASS passes here.
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv. SIGNOFF_RELEASE=1 applies the
# release bars, under which an open item fails and the figures must match runs/signoff.csv, so
# the command takes the two only in runs of their own.
if [ -n "${SIGNOFF_RECORD:-}" ] && [ -n "${SIGNOFF_RELEASE:-}" ]; then
  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE go in separate runs, the record first"
  exit 1
fi
signoff_level() {
  signoff run "signoff/$1.toml" -j "$signoff_cores" --out "build/signoff/$1" ${SIGNOFF_RECORD:+--record} \
    ${SIGNOFF_RELEASE:+--release} | tee "$logs/verdict_$1.txt"
  tail -n 1 "$logs/verdict_$1.txt" | grep -q '^SIGNOFF PASS'
}

# Build both levels to GDS, then judge them
run_step flow flow_all
run_step views make --no-print-directory -f flow/views.mk NUM_CORES="$signoff_cores"
run_step equiv_csi_partition equiv_level csi_partition
run_step equiv_fils_csi equiv_level fils_csi
run_step signoff_csi_partition signoff_level csi_partition
run_step signoff_fils_csi signoff_level fils_csi

# Run the project's own checks of the routed levels
run_step floorplan_check python3 scripts/check_floorplan.py --build build
run_step layout_check python3 scripts/check_layout.py --build build
run_step scan_shift tests/scan_shift.sh
run_step reset_xcheck tests/reset_xcheck.sh
run_step clocks_csi_partition clocks_level csi_partition
run_step clocks_fils_csi clocks_level fils_csi
run_step clock_gating_csi_partition clock_gating_level csi_partition
run_step clock_gating_fils_csi clock_gating_level fils_csi
run_step flat_timing scripts/flat_timing.sh
run_step partition_budgets scripts/partition_budgets.sh

echo "signoff: summary"
printf '  %s\n' "${results[@]}"
failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')
echo "signoff: $failed of ${#results[@]} steps failed"
[ "$failed" -eq 0 ]
