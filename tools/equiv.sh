#!/usr/bin/env bash
# Equivalence of a netlist against the RTL

set -eo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: equiv.sh LEVEL NETLIST [WORK_DIR]" >&2
  exit 5
fi

# The checker refuses paths through symbolic links, and build/ is one
repo=$(realpath "$(dirname "$0")/..")
level=$1
netlist=$(realpath -e "$2")
build=$(realpath -m "${BUILD_DIR:-$repo/build}")
work=$(realpath -m "${3:-$build/$level/equiv}")
stages=$(realpath -m "${SYNTH_STAGES:-$build/$level/synth/stages}")
threads=${NUM_CORES:-4}
budget=${EQUIV_BUDGET_S:-1800}

fail() {
  echo "equiv: $level $1" >&2
  exit "${2:-5}"
}

# Read the level's settings from the flow
mapfile -t settings < <(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory \
  -f "$repo/flow/flow.mk" LEVEL="$level" BUILD_DIR="$build" \
  --eval 'equiv-settings: ; @printf "%s\n" "$(DESIGN_NAME)" "$(DESIGN_JSON)" "$(strip $(SYNTH_BLACKBOXES))" "$(strip $(SYNTH_LIB_FILES))" "$(strip $(VERILOG_FILES))" "$(strip $(EQUIV_CLOCK_CUT))"' \
  equiv-settings)
design=${settings[0]}
design_json=${settings[1]}
read -r -a blackboxes <<< "${settings[2]}"
read -r -a libraries <<< "${settings[3]}"
read -r -a sources <<< "${settings[4]}"
clock_cut=${settings[5]:-}
[ "$design" = "$level" ] || fail "is not a level of the flow"
[ -f "$stages/ladder.txt" ] || fail "has no stage data in $stages: synthesize with SYNTH_STAGES set"
mapfile -t clocks < <(python3 -c 'import json, sys; [print(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]]' "$design_json")
libraries=($(realpath -e "${libraries[@]}"))

echo "equiv: $level netlist $netlist"
echo "equiv: $level clocks ${clocks[*]}, black boxes ${blackboxes[*]:-none}"
mkdir -p "$work"
cd "$work"
rm -rf in report.json eqcheck.log eqcheck.out
mkdir in

# Write the reference without the scan outputs, which the flow drives from the chains
box_options=()
for module in "${blackboxes[@]}"; do box_options+=(--blackbox "$module"); done
gatesyn ref --top "$design" $(printf -- '--lib %s ' "${libraries[@]}") "${box_options[@]}" \
  --remove-port scan_out --findings in/ref.findings --threads "$threads" -o in/ref.v "${sources[@]}" \
  > ref.log 2>&1 || { tail -n 20 ref.log; fail "reference not written" 4; }
if grep -qE '^(z|stop) ' in/ref.findings; then
  grep -E '^(z|stop) ' in/ref.findings
  fail "reference has three-state or stop findings" 4
fi
echo "equiv: $level reference written, findings: $(cut -d' ' -f1 in/ref.findings | sort | uniq -c | xargs)"

# Let an x of the RTL take any value where the findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then golden_x=dont_care; fi

# Copy the netlist without its scan outputs, and count registers named as in the RTL or synthesis
python3 - "$netlist" in/net.v "$design" "$stages/ladder.txt" in/ref.v <<'EOF' || fail "netlist not copied"
import re
import sys

source, target, top, ladder, reference = sys.argv[1:]
text = open(source).read()
header = re.search(r'\bmodule\s+%s\s*\((.*?)\);' % re.escape(top), text, re.S)
if not header:
    sys.exit("equiv: no module %s in %s" % (top, source))
ports = [port.strip() for port in header.group(1).split(',')]
end = text.index('endmodule', header.end())
body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out\s*;', r'\1wire\2scan_out;',
                      text[header.end():end], count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: no output scan_out in %s" % source)
kept = ',\n    '.join(port for port in ports if port != 'scan_out')
open(target, 'w').write('%smodule %s (%s);%s%s' % (text[:header.start()], top, kept, body, text[end:]))

# Cells that the RTL instantiates itself are missing from the ladder
register = re.compile(r'^\s*(?:DFF|SDF|DHL|DLL|ICG)\w*\s+\\?(\S+)\s*\(', re.M)
named = set(register.findall(open(reference).read()))
for line in open(ladder):
    fields = line.rstrip('\n').split('\t')
    if len(fields) == 6:
        named.add(fields[2])
registers = register.findall(body)
found = sum(name in named for name in registers)
print("equiv: %s %d of %d registers and clock gates named as in the RTL or synthesis" % (top, found, len(registers)))
EOF

# Cut the clock at a gate's output in both designs and their hints, where the level
# names one (INSTANCE/PIN): the pin drives a new output, compared like any other,
# and its net a new clock input. The checker takes the inferred clock gates behind
# the top's lock gate as enables only so: behind the lock gate it left them as
# unmatched storage and found no proof.
hints=$stages
[ -f "$stages/hints/hints.lec" ] && hints=$stages/hints
if [ -n "$clock_cut" ]; then
  rm -rf in/hints
  cp -r "$hints" in/hints
  hints=in/hints
  clocks+=(cut_clock)
  python3 - "$design" "$clock_cut" in/ref.v in/net.v in/hints/*.v <<'EOF' || fail "clock not cut at $clock_cut"
import re
import sys

top, cut = sys.argv[1:3]
instance, pin = cut.rsplit("/", 1)
count = 0
for path in sys.argv[3:]:
    text = open(path).read()
    cell = re.search(r"\\?%s\s*\((.*?)\);" % re.escape(instance), text, re.S)
    if not cell:
        continue
    connection = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin, cell.group(1))
    if not connection:
        sys.exit("equiv: %s has no pin %s in %s" % (instance, pin, path))
    net = connection.group(1)
    text = text[:cell.start(1) + connection.start(1)] + "cut_probe" + text[cell.start(1) + connection.end(1):]
    header = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    text = text[:header.end()] + "cut_clock, cut_probe, " + text[header.end():]
    body = text.index(");", header.end()) + 2
    text = text[:body] + "\n  input cut_clock;\n  output cut_probe;\n" + text[body:]
    end = text.index("endmodule", body)
    text = text[:end] + "  assign %s = cut_clock;\n" % net + text[end:]
    open(path, "w").write(text)
    count += 1
if count < 2:
    sys.exit("equiv: %s found in %d of the designs" % (instance, count))
print("equiv: %s clock cut at %s/%s in %d files" % (top, instance, pin, count))
EOF
fi

# Write the job. golden_x: dont_care needs free registers, so they are compared
# under mode replace and not paired by name.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [$(quoted "${libraries[@]}")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['$hints']"
  # The hints' head names the keys that their job needs
  [ -f "$hints/hints.lec" ] && sed -n 's/^# the job needs //p' "$hints/hints.lec"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Run the proof
echo "equiv: $level proof started, budget $budget s on $threads threads"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 'Verdict:' eqcheck.out | sed "s/^.*Verdict: /equiv: $level /" || tail -n 20 eqcheck.out
if [ $status -ne 0 ]; then
  grep -m5 'diagnosis: suspect' eqcheck.out | sed "s/^.*diagnosis: /equiv: $level /" || true
  fail "not proved, exit $status, see $work/eqcheck.out" $status
fi

# Accept the pass only if every compare point of both designs was compared
python3 - report.json "$level" <<'EOF' || exit 2
import json
import sys

report = json.load(open(sys.argv[1]))
level = sys.argv[2]
left = []
for design in report['designs']:
    points = design['compare_points']
    for key in ('one_sided', 'open', 'agreed_open', 'broken'):
        if points[key]:
            left.append('%s %s %d' % (design['role'], key, points[key]))
    left += ['%s skipped %s %d' % (design['role'], key, value) for key, value in points['skipped'].items() if value]
comparison = report['comparison']
if comparison['compare_points_compared'] != comparison['compare_points_comparable']:
    left.append('compared %d of %d' % (comparison['compare_points_compared'], comparison['compare_points_comparable']))
if report['verdict'] != 'EQUIVALENT' or left:
    print('equiv: %s not a full proof: %s' % (level, ', '.join(left) or report['verdict']))
    sys.exit(1)
resources = report['resources']
print('equiv: %s proved, %d compare points, %.0f s, %.1f GB' % (level, comparison['compare_points_compared'],
      resources['wall_s'], resources['peak_rss_mb'] / 1024))
EOF
