#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# layout_png.sh : runs/ picture of a level's database
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
width=$2
height=$3
stage=${4:-5_place}
build=build/$level
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The final stage writes its own DEF.
if [ ! -f $build/$stage.def ] || [ $build/$stage.odb -nt $build/$stage.def ]; then
  echo "read_db $build/$stage.odb
write_def $build/$stage.def" | openroad -no_init -exit > $build/logs/layout_def.log 2>&1
fi

lefs=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef,$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
for lef in $kit/sg13g2_sram/lef/RM_IHPSG13_{2P_256x32,1P_256x32,1P_256x64}_c2_bm_bist.lef; do
  lefs=$lefs,$lef
done
if [ "$level" = mistassini_dbf ]; then
  lefs=$lefs,$PWD/build/element_partition/views/element_partition.lef
fi

klayout -zz -r scripts/layout_png.py -rd def_file=$build/$stage.def \
  -rd png_file=runs/layout_$level.png -rd width=$width -rd height=$height -rd lef_files=$lefs
