#!/usr/bin/env bash
# Layout picture of a level: LEVEL DEF PNG [WIDTH]
set -eu
level=$1
def=$2
png=$3
width=${4:-1200}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
root=$(cd "$(dirname "$0")/.." && pwd)
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef"
if [ "$level" = fils_csi ]; then
  lefs="$lefs $root/views/core_pll.lef $(dirname "$(dirname "$def")")/../csi_partition/views/csi_partition.lef"
fi
PICTURE_DEF=$def PICTURE_PNG=$png PICTURE_LEFS="$lefs" PICTURE_WIDTH=$width QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit "$root/scripts/picture.tcl"
