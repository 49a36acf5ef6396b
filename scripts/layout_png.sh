#!/bin/sh
# usage: scripts/layout_png.sh LEVEL ODB PNG [extra LEF ...]
set -e
level=$1
odb=$2
png=$3
shift 3
def=$(mktemp -d)/$level.def
echo "read_db $odb
write_def $def" > ${def%.def}.tcl
openroad -exit -no_init ${def%.def}.tcl > /dev/null
platform=$FLOW_HOME/platforms/asap7/lef
lefs="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_R_1x_220121a.lef $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef $(ls $platform/fakeram*.lef | tr '\n' ' ') $*"
DEF=$def PNG=$png LEFS="$lefs" klayout -zz -r scripts/layout_png.py
