#!/usr/bin/env bash
# Flat timing of the top with its partitions

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-$root/build}
out=${FLAT_TIMING_DIR:-$build/flat_timing}
signoff_dir=${SIGNOFF_DIR:-$build/signoff}
constraints=${CONSTRAINTS_DIR:-$root/constraints}
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
threads=${NUM_CORES:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
problems=()

# Time the functional mode with OpenSTA and the shift mode with the router's timer
# The router's timer gives the full adders' sum arcs of the fast library negative
# delays where OpenSTA gives 10 to 22 ps, which made a partition path miss hold by
# 0.6 ps here that OpenSTA passes by 57 ps (run R28). OpenSTA in turn passes no clock
# through the lock gate while scan_en holds it open, so it leaves the shift mode's
# core_clk registers untimed, which the router's timer times.
sta_timer=${STA_EXE:-$(command -v sta)}
router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(PNR_EXE)' print)
for timer in "$sta_timer" "$router"; do
  if [ -z "$timer" ] || ! [ -x "$timer" ]; then
    echo "flat: a timer is missing (OpenSTA '$sta_timer', router '$router')"
    exit 1
  fi
done
declare -A timer_of=([func]=$sta_timer [shift]=$router)
forwarded_clocks=${FORWARDED_CLOCKS:-clk_out_north:chest_ clk_out_east:csi_}
phase_limit=${FORWARDED_CLOCK_TOLERANCE:-30}

require() {
  if ! [ -s "$1" ]; then
    echo "flat: missing $2: $1"
    problems+=("missing $2")
  fi
}

# List the corner's cell libraries as the layout flow does
libraries() {
  make -s --no-print-directory -f - print <<EOF
FLOW_REPO := $root
PLATFORM_DIR := $platform
include $root/flow/fils_csi/config.mk
include \$(PLATFORM_DIR)/config.mk
print: ; @echo \$($1_NLDM_LIB_FILES)
EOF
}

# Check every input before the first run
partition_netlist=${PARTITION_NETLIST:-$build/csi_partition/final/csi_partition.v}
top_netlist=${TOP_NETLIST:-$build/fils_csi/final/fils_csi.v}
require "$partition_netlist" "partition netlist"
require "$top_netlist" "top netlist"
for sdc in fils_csi.func.sdc fils_csi.sdc fils_csi.shift.sdc; do
  require "$constraints/$sdc" constraints
done

declare -A lib_files spef_files
for corner in $corners; do
  case $corner in
    SS) set -- WC ss ;;
    FF) set -- BC ff ;;
    *) echo "flat: unknown corner $corner"; exit 1 ;;
  esac
  cells=$(libraries "$1")
  if [ -z "$cells" ]; then
    echo "flat: no $corner cell libraries from the platform"
    problems+=("no $corner cell libraries")
  fi
  lib_files[$corner]="$cells $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"
  lib_files[$corner]+=" $platform/lib/NLDM/fakeregfile_64x64.lib $root/views/core_pll_$2.lib"
  for file in ${lib_files[$corner]}; do
    require "$file" "$corner library"
  done
  for level in csi_partition fils_csi; do
    variable=PARTITION_SPEF_$corner
    [ $level = fils_csi ] && variable=TOP_SPEF_$corner
    signoff_spef=$signoff_dir/$level/parasitics/$corner.spef
    if [ -n "${!variable:-}" ]; then
      spef=${!variable}
      origin="from $variable"
    elif [ -s "$signoff_spef" ]; then
      spef=$signoff_spef
      origin="from sign-off"
    else
      spef=$build/$level/orfs/results/asap7/$level/base/6_final.spef
      origin="from the layout flow, as sign-off has none"
    fi
    spef_files[$level,$corner]=$spef
    echo "flat: $level $corner parasitics $spef ($origin)"
    require "$spef" "$level $corner parasitics"
  done
done
if [ ${#problems[@]} -gt 0 ]; then
  echo "flat: FAILED before timing, ${#problems[@]} inputs missing"
  exit 1
fi

# Read a figure from a run's results
figure() {
  sed -n "s/^$2 \([^ ]*\).*/\1/p" "$1/result.txt" 2> /dev/null
}

number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

# Run each mode at each corner
mkdir -p "$out"
rows=()
for mode in $modes; do
  case $mode in
    func) sdc_files="$constraints/fils_csi.func.sdc $constraints/fils_csi.sdc" ;;
    shift) sdc_files="$constraints/fils_csi.shift.sdc" ;;
    *) echo "flat: unknown mode $mode"; exit 1 ;;
  esac
  for corner in $corners; do
    run=$out/${mode}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    echo "flat: $mode $corner with $(basename "${timer_of[$mode]}"), reports in $run"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$run \
      FLAT_LIB_FILES="${lib_files[$corner]}" \
      FLAT_NETLISTS="$partition_netlist $top_netlist" \
      FLAT_TOP_SPEF="${spef_files[fils_csi,$corner]}" \
      FLAT_PARTITION_SPEF="${spef_files[csi_partition,$corner]}" \
      FLAT_SDC_FILES="$sdc_files" \
      FLAT_FORWARDED_CLOCKS="$([ "$mode" = func ] && echo "$forwarded_clocks")" \
      /usr/bin/time -f '%e %M' -o "$run/usage.txt" \
      "${timer_of[$mode]}" -no_splash -threads "$threads" -exit "$root/flow/scripts/flat_timing.tcl" > "$run/run.log" 2>&1
    status=$?
    grep '^flat:' "$run/run.log"
    read -r seconds memory < <(tail -n 1 "$run/usage.txt")
    memory=$(awk -v kb="${memory:-0}" 'BEGIN { printf "%.1f", kb / 1048576 }')
    faults=()
    if [ $status -ne 0 ]; then
      faults+=("exit $status")
      tail -n 5 "$run/run.log" | sed 's/^/    /'
    fi

    # Judge the run by its figures
    values=()
    for key in setup_wns setup_tns setup_violators hold_wns hold_tns hold_violators \
               into_setup out_setup into_hold out_hold; do
      value=$(figure "$run" $key)
      if ! number "$value"; then
        faults+=("no figure for $key")
        value=-
      fi
      values+=("$value")
    done
    partitions=$(figure "$run" partitions)
    if [ "$partitions" != 4 ]; then
      faults+=("${partitions:-no} partitions found")
    fi
    unannotated=$(figure "$run" unannotated)
    if [ "$unannotated" != 0 ]; then
      faults+=("${unannotated:-unknown number of} drivers without parasitics")
    fi
    if [[ ${values[0]} == -[0-9]* ]]; then
      faults+=("negative setup slack")
    fi
    if [[ ${values[3]} == -[0-9]* ]]; then
      faults+=("negative hold slack")
    fi
    # Hold each forwarded clock to its interface in the functional mode
    if [ "$mode" = func ]; then
      for entry in $forwarded_clocks; do
        port=${entry%%:*}
        phase=$(figure "$run" "phase_$port")
        if ! number "$phase"; then
          faults+=("no phase for $port")
        elif awk -v p="$phase" -v l="$phase_limit" 'BEGIN { exit !(p > l || p < -l) }'; then
          faults+=("$port $phase ps from its interface, beyond $phase_limit ps")
        fi
      done
    fi
    verdict=met
    if [ ${#faults[@]} -gt 0 ]; then
      verdict=$(printf '%s, ' "${faults[@]}")
      verdict=${verdict%, }
      problems+=("$mode $corner: $verdict")
    fi
    rows+=("$(printf '%-6s %-6s %9s %11s %6s %9s %11s %6s %6s %5s  %s' \
      "$mode" "$corner" "${values[@]:0:6}" "$seconds" "$memory" "$verdict")")
    echo "flat: $mode $corner $verdict in ${seconds} s, ${memory} GB"
  done
done

# Write the summary
summary=$out/summary.txt
{
  echo "Flat timing of fils_csi with ${#rows[@]} runs, slack in ps"
  echo "Partition netlist $partition_netlist"
  echo "Top netlist       $top_netlist"
  for key in "${!spef_files[@]}"; do
    echo "Parasitics ${key/,/ } ${spef_files[$key]}"
  done | sort
  echo
  printf '%-6s %-6s %9s %11s %6s %9s %11s %6s %6s %5s  %s\n' \
    Mode Corner Setup "Setup TNS" Fails Hold "Hold TNS" Fails s GB Verdict
  printf '%s\n' "${rows[@]}"
  echo
  echo "Worst paths across a partition boundary: slack, startpoint, endpoint"
  for mode in $modes; do
    for corner in $corners; do
      for key in into_setup out_setup into_hold out_hold; do
        line=$(grep "^$key " "$out/${mode}_$corner/result.txt" 2> /dev/null)
        echo "$mode $corner ${line:-$key missing}"
      done
    done
  done
  echo
  echo "Forwarded clocks against the mean of their interface's port registers, ps (at most $phase_limit either way)"
  for corner in $corners; do
    for entry in $forwarded_clocks; do
      port=${entry%%:*}
      echo "func $corner $port $(figure "$out/func_$corner" "phase_$port")"
    done
  done
} > "$summary"
cat "$summary"

if [ ${#problems[@]} -gt 0 ]; then
  printf 'flat: FAILED, %s\n' "${problems[@]}"
  exit 1
fi
echo "flat: passed, summary in $summary"
