#!/usr/bin/env bash
# RTL reader check

set -u
cd "$(dirname "$0")/.."

work=${BUILD_DIR:-build}/readers
mkdir -p "$work"
# Yosys's abc hangs on a long TMPDIR
export TMPDIR=/tmp
passed=0
failed=0

record() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "rtl_readers: $name ok"
  else
    failed=$((failed + 1))
    echo "rtl_readers: $name FAILED, log in $log"
    grep -i "error" "$log" | head -n 5
  fi
}

# List a level's files from its design file
level_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Elaborate the partition with both readers of the sign-off's RTL check, its memories from their models
mapfile -t files < <(level_files designs/csi_partition.json)
models=(tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v)

echo "rtl_readers: csi_partition with read_verilog, ${#files[@]} files"
yosys -q -p "read_verilog -sv ${files[*]}; hierarchy -top csi_partition" > "$work/csi_partition_read_verilog.log" 2>&1
record "csi_partition read_verilog" $? "$work/csi_partition_read_verilog.log"

echo "rtl_readers: csi_partition with read_slang"
yosys -q -p "read_slang --allow-use-before-declare --top csi_partition ${models[*]} ${files[*]}; hierarchy -top csi_partition; proc" \
  > "$work/csi_partition_read_slang.log" 2>&1
record "csi_partition read_slang" $? "$work/csi_partition_read_slang.log"

# Parse every file of the top. It instantiates library cells, whose simulation models
# neither reader takes whole, so it is not elaborated here.
mapfile -t files < <(level_files design.json)
echo "rtl_readers: fils_csi with read_verilog, ${#files[@]} files"
yosys -q -p "read_verilog -sv ${files[*]}" > "$work/fils_csi_read_verilog.log" 2>&1
record "fils_csi read_verilog" $? "$work/fils_csi_read_verilog.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
