#!/usr/bin/env bash
# Partition port budgets at the top

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-${BUILD_DIR:-$root/build}}
out=${BUDGETS_DIR:-$root/build/budgets}
constraints=${CONSTRAINTS_DIR:-$root/constraints}
limits=${PARTITION_CONFIG:-$root/signoff/csi_partition.toml}
# Time the functional mode with OpenSTA and the shift mode with the router's timer,
# as the flat timing does: OpenSTA passes no clock through the lock gate while scan_en
# holds it open, so it would leave the shift mode's partitions unclocked.
sta=${STA_EXE:-$(command -v sta)}
router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(PNR_EXE)' print)
declare -A timer_of=([func]=$sta [shift]=$router)
threads=${BUDGET_THREADS:-4}
modes=${MODES:-func shift}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
problems=()

require() {
  if ! [ -s "$1" ]; then
    echo "budgets: missing $2: $1"
    problems+=("missing $2")
  fi
}

# List the corner's libraries as the top's layout flow does
libraries() {
  make -s --no-print-directory -f - print <<EOF
FLOW_REPO := $root
PLATFORM_DIR := $platform
BUILD_DIR := $build
include $root/flow/fils_csi/config.mk
include \$(PLATFORM_DIR)/config.mk
print: ; @echo \$($1_LIB_FILES)
EOF
}

# Take the port groups from the partition's sign-off limits
groups=$(python3 - "$limits" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    entries = tomllib.load(handle).get("timing", {}).get("port", [])
names = []
for entry in entries:
    if "input_ns" not in entry and "output_ns" not in entry:
        continue
    for name in entry["name"] if isinstance(entry["name"], list) else [entry["name"]]:
        if name != "*" and name not in names:
            names.append(name)
print(" ".join(names))
EOF
)
if [ -z "$groups" ]; then
  echo "budgets: no port groups in $limits"
  problems+=("no port groups")
fi
echo "budgets: port groups $groups"

# Check every input before the first run
netlist=$build/fils_csi/final/fils_csi.v
require "$netlist" "top netlist"
for sdc in fils_csi.func.sdc fils_csi.sdc fils_csi.shift.sdc \
           csi_partition.func.sdc csi_partition.sdc csi_partition.shift.sdc; do
  require "$constraints/$sdc" constraints
done
declare -A lib_files spef_files latency_files
for corner in SS FF; do
  case $corner in
    SS) view=slow; variable=SLOW ;;
    FF) view=fast; variable=FAST ;;
  esac
  lib_files[$corner]=$(libraries $variable)
  [ -n "${lib_files[$corner]}" ] || problems+=("no $corner libraries")
  for file in ${lib_files[$corner]}; do
    require "$file" "$corner library"
  done
  override=TOP_SPEF_$corner
  spef_files[$corner]=${!override:-$build/signoff/fils_csi/parasitics/$corner.spef}
  require "${spef_files[$corner]}" "$corner sign-off parasitics"
  latency_files[$corner]=$build/csi_partition/views/csi_partition_$view.latency
  require "${latency_files[$corner]}" "$corner port register latency"
done
if [ ${#problems[@]} -gt 0 ]; then
  echo "budgets: FAILED before timing, ${#problems[@]} inputs missing"
  exit 1
fi

# Run each mode at each corner, setup at SS and hold at FF
# In shift the link groups keep their functional budgets against the same
# register stations, so only the scan and test pins are timed there.
mkdir -p "$out"
rm -rf "$out"/*_SS "$out"/*_FF "$out"/rows.tsv "$out"/partition_budgets.txt "$out"/partition_budgets.csv
for mode in $modes; do
  case $mode in
    func)
      top_sdc="$constraints/fils_csi.func.sdc $constraints/fils_csi.sdc"
      partition_sdc="$constraints/csi_partition.func.sdc $constraints/csi_partition.sdc"
      mode_groups=${FUNC_GROUPS:-} ;;
    shift)
      top_sdc=$constraints/fils_csi.shift.sdc
      partition_sdc=$constraints/csi_partition.shift.sdc
      mode_groups=${SHIFT_GROUPS:-scan_in scan_out test} ;;
    *) echo "budgets: unknown mode $mode"; exit 1 ;;
  esac
  for corner in SS FF; do
    check=setup
    [ $corner = FF ] && check=hold
    run=$out/${mode}_$corner
    mkdir -p "$run"
    echo "budgets: $mode $corner $check, log in $run/run.log"
    BUDGET_MODE=$mode BUDGET_CORNER=$corner BUDGET_CHECK=$check BUDGET_ROWS=$run/rows.tsv \
      BUDGET_LIB_FILES="${lib_files[$corner]}" BUDGET_NETLIST=$netlist BUDGET_SPEF="${spef_files[$corner]}" \
      BUDGET_TOP_SDC="$top_sdc" BUDGET_PARTITION_SDC="$partition_sdc" \
      BUDGET_LATENCY="${latency_files[$corner]}" BUDGET_GROUPS="$groups" BUDGET_MODE_GROUPS="$mode_groups" \
      /usr/bin/time -f '%e %M' -o "$run/usage.txt" \
      "${timer_of[$mode]}" -no_splash -threads "$threads" -exit "$root/scripts/partition_budgets.tcl" > "$run/run.log" 2>&1
    status=$?
    grep '^budgets:' "$run/run.log"
    read -r seconds memory < <(tail -n 1 "$run/usage.txt")
    echo "budgets: $mode $corner took ${seconds} s and $(( ${memory:-0} / 1024 )) MB"
    if [ $status -ne 0 ] || ! [ -s "$run/rows.tsv" ]; then
      tail -n 5 "$run/run.log" | sed 's/^/    /'
      problems+=("$mode $corner did not finish (exit $status)")
    fi
  done
done

# Write the table and the summary
for mode in $modes; do
  for corner in SS FF; do
    cat "$out/${mode}_$corner/rows.tsv" 2> /dev/null
  done
done | grep -v '^$' > "$out/rows.tsv"
table=$out/partition_budgets.txt
{
  echo "Partition budgets of csi_partition in fils_csi, in ps"
  echo "Top netlist $netlist"
  for corner in SS FF; do
    echo "$corner parasitics ${spef_files[$corner]}"
    echo "$corner port register latency ${latency_files[$corner]}"
  done
  echo
  echo "Budget is the port delay that the partition was closed to, and actual is the"
  echo "delay that the top leaves it, both counted from the mean clock arrival at the"
  echo "partition's port registers, with the clock network timed without derate."
  echo "Slack is budget less actual for setup, and actual less budget for hold. Idle"
  echo "pins are held by case analysis, tied or left open at the top. An output group"
  echo "that the top leaves open on every pin is unused there and has no budget to meet."
  echo
  printf '%-5s %-6s %-5s %-8s %-3s %-12s %4s %7s %7s %7s  %-22s %s\n' \
    Mode Corner Check Group Dir Instance Pins Budget Actual Slack "Worst pin" Verdict
  awk -F '\t' '{ printf "%-5s %-6s %-5s %-8s %-3s %-12s %4s %7s %7s %7s  %-22s %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9, $10, $11, $12 }' "$out/rows.tsv"
} > "$table"
{
  echo "mode,corner,check,group,direction,instance,pins,budget_ps,actual_ps,slack_ps,worst_pin,verdict"
  awk -F '\t' -v OFS=, '{ for (i = 1; i <= NF; i++) { gsub(/"/, "\"\"", $i); $i = "\"" $i "\"" } print }' "$out/rows.tsv"
} > "$out/partition_budgets.csv"

rows=$(grep -c . "$out/rows.tsv")
faults=$(awk -F '\t' '$12 !~ /^(met|held|unused at the top)/' "$out/rows.tsv" | wc -l)
worst=$(awk -F '\t' '$10 ~ /^-?[0-9]/ && (best == "" || $10 + 0 < best + 0) { best = $10; where = $11 " of " $6 " in " $1 " " $2 " " $3 }
  END { if (best == "") print "none"; else print best " ps at " where }' "$out/rows.tsv")
summary="budgets: $rows rows, $faults failing, worst slack $worst"
if [ "$rows" -eq 0 ]; then
  problems+=("no rows")
fi
if [ "$faults" -gt 0 ]; then
  problems+=("$faults rows failing")
fi
echo "$summary" >> "$table"
cat "$table"

if [ ${#problems[@]} -gt 0 ]; then
  printf 'budgets: FAILED, %s\n' "${problems[@]}"
  exit 1
fi
echo "budgets: passed, table in $table"
