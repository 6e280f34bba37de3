#!/usr/bin/env bash
# Own check of the top's static drop with each partition's load spread along its
# supply straps, plus the partition's own drop, against the top's 2% limit
#
# It stands in for the sign-off ir check at the top, whose solver puts each
# partition's whole current into one node at the middle of each supply strap
# (signoff/pending, fils_csi:ir). Inputs: the routed top and partition, the
# top's sign-off power run (POWER_TSV), the loads that the top's limits add to
# its memories and PLL, the partition's recorded power and its own sign-off drop.

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${BUILD_DIR:-$root/build}
out=${DROP_OUT:-$build/top_drop}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
power_tsv=${POWER_TSV:-$build/signoff/fils_csi/power/instances.tsv}
partition_report=${PARTITION_REPORT:-$build/signoff/csi_partition/report.json}
segment=${DROP_SEGMENT_UM:-5.4}
limit=2.0
volts=0.7
mkdir -p "$out"

fail() { echo "drop: FAILED, $*"; exit 1; }
require() { [ -s "$1" ] || fail "no $2 ($1)"; }
require "$build/fils_csi/final/fils_csi.def" "routed top"
require "$build/csi_partition/views/csi_partition.lef" "partition abstract"
require "$power_tsv" "top power run"
require "$partition_report" "partition sign-off report"
require runs/signoff.csv "recorded figures"

# The partition's recorded power and its own drop on each supply
partition_mw=$(awk -F, '$1 == "csi_partition" && $2 == "power_mw" { value = $3 } END { print value }' runs/signoff.csv)
[ -n "$partition_mw" ] || fail "runs/signoff.csv has no power_mw of csi_partition"
read -r own_vdd own_vss < <(python3 - "$partition_report" <<'EOF'
import json, re, sys
report = json.load(open(sys.argv[1]))
items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
values = []
for net in ("VDD", "VSS"):
    match = re.match(r"\s*([0-9.]+) %", items["drop/" + net]["text"])
    if not match:
        sys.exit("drop: no figure in the partition's drop/" + net)
    values.append(match.group(1))
print(*values)
EOF
) || fail "the partition's own drop could not be read"

# The loads that the top's limits add to each memory and PLL instance
macro_mw=$(python3 - <<'EOF2'
import tomllib
with open("signoff/fils_csi.limits.toml", "rb") as stream:
    limits = tomllib.load(stream)
print(" ".join(f"{name}={value}" for name, value in limits.get("power", {}).get("macro_mw", {}).items()))
EOF2
) || fail "signoff/fils_csi.limits.toml could not be read"

# A copy of the partition's abstract with its M6 supply straps cut into pieces
python3 - "$build/csi_partition/views/csi_partition.lef" "$out/csi_partition_cut.lef" "$segment" <<'EOF'
import sys
source, target, piece = sys.argv[1], sys.argv[2], float(sys.argv[3])
out, pin, layer, cut = [], None, None, 0
for line in open(source):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    if pin in ("VDD", "VSS") and layer == "M6" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = map(float, words[1:5])
        indent = line[: len(line) - len(line.lstrip())]
        horizontal = x2 - x1 >= y2 - y1
        start, end = (x1, x2) if horizontal else (y1, y2)
        while start < end - 1e-6:
            stop = min(start + piece, end)
            box = (start, y1, stop, y2) if horizontal else (x1, start, x2, stop)
            out.append(indent + "RECT %.4f %.4f %.4f %.4f ;\n" % box)
            start = stop
            cut += 1
        continue
    out.append(line)
if cut == 0:
    sys.exit("drop: no M6 supply strap found in " + source)
open(target, "w").writelines(out)
print("drop: %d supply pieces of %.1f um in %s" % (cut, piece, target))
EOF
[ $? -eq 0 ] || fail "the cut abstract could not be written"

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $root/views/core_pll.lef"
lefs="$lefs $out/csi_partition_cut.lef"

start=$(date +%s)
DROP_DIR=$out DROP_LEFS="$lefs" DROP_DEF=$build/fils_csi/final/fils_csi.def \
  DROP_RC_FILE=$platform/setRC.tcl DROP_POWER_TSV=$power_tsv DROP_PARTITION_MW=$partition_mw DROP_MACRO_MW="$macro_mw" DROP_VOLTS=$volts \
  openroad -no_splash -threads "${NUM_CORES:-4}" -exit flow/scripts/top_drop.tcl > "$out/drop.log" 2>&1 \
  || { tail -n 20 "$out/drop.log"; fail "the solver run stopped"; }
grep '^drop:' "$out/drop.log"
grep -q '^drop: done' "$out/drop.log" || fail "the solver run did not finish"

# Worst drop of each net against the limit: at the top's own cells and macros the
# top grid's drop, at each partition the top grid's drop at its pins plus the
# partition's own drop from its sign-off run
python3 - "$out" "$volts" "$limit" "$own_vdd" "$own_vss" "$(( $(date +%s) - start ))" <<'EOF'
import csv, re, sys
out, volts, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
own = {"VDD": float(sys.argv[4]), "VSS": float(sys.argv[5])}
seconds = sys.argv[6]
failed = False
lines = []
for net in ("VDD", "VSS"):
    worst_top = None
    partitions = {}
    with open(f"{out}/{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            value = float(row["Voltage"])
            drop = 100.0 * (volts - value if net == "VDD" else value) / volts
            place = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
            if re.fullmatch(r"u_partition[0-3]", row["Instance"]):
                partitions[row["Instance"]] = place
            elif worst_top is None or drop > worst_top[0]:
                worst_top = place
    if worst_top is None or len(partitions) != 4:
        sys.exit(f"drop: FAILED, {net}.voltage.csv lacks the top's cells or a partition")
    verdict = "met" if worst_top[0] <= limit else "missed"
    failed |= worst_top[0] > limit
    lines.append(f"{net:4s} top's cells and macros: {worst_top[0]:.2f}% at {worst_top[1]} ({worst_top[2]:.1f}, {worst_top[3]:.1f} um),"
                 f" at most {limit:.0f}%: {verdict}")
    # The solver reports one node of each partition's supply pin, not its worst, so
    # the partitions are bounded by the worst drop anywhere on the top's grid
    drop, name, x, y = max(partitions.values())
    bound = max(drop, worst_top[0])
    total = bound + own[net]
    verdict = "met" if total <= limit else "missed"
    failed |= total > limit
    lines.append(f"{net:4s} partitions: at most {bound:.2f}% on the top's grid (its worst anywhere; {drop:.2f}% at the one"
                 f" node of {name} that the solver reports) + the partition's own {own[net]:.2f}% = {total:.2f}%,"
                 f" at most {limit:.0f}%: {verdict}")
with open(f"{out}/summary.txt", "w") as stream:
    stream.write("Static drop of fils_csi with each partition's load along its supply straps\n")
    stream.write(f"solver run {seconds} s\n")
    stream.write("\n".join(lines) + "\n")
for line in lines:
    print("drop: " + line)
print("drop: FAILED," if failed else "drop: passed,", f"summary in {out}/summary.txt")
sys.exit(1 if failed else 0)
EOF
