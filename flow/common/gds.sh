#!/bin/sh
# Usage: gds.sh LEVEL
# Streams build/LEVEL/final.def to final.gds with the kit's cell GDS, and for
# the top puts the tile's own GDS into the tile's cell afterwards. The
# memories have no layout in the kit, so their cells stay empty
# (GDS_ALLOW_EMPTY).
set -eu
level=$1
build=build/$level
platform=$PLATFORM_DIR
mkdir -p "$build/gds"

lefs="$build/gds/tech.lef"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/gds/tech.lef"
gds_files=""
for vt in $VT_TAGS; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for master in $(sed -n 's/^set macro_masters {\(.*\)}/\1/p' "flow/$level/settings.tcl"); do
  lefs="$lefs $platform/lef/$master.lef"
done
empty='fake.*'
if [ "$level" = npu_cluster ]; then
  lefs="$lefs build/npu_tile/npu_tile.lef"
  empty='fake.*|npu_tile'
fi

$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$build/gds/klayout.lyt" \
  --lef-files $lefs --reference-dir "$build"

GDS_ALLOW_EMPTY="$empty" klayout -zz -rd design_name="$level" \
  -rd in_def="$build/final.def" -rd in_files="$gds_files" -rd seal_file="" \
  -rd out_file="$build/gds/final.gds" -rd tech_file="$build/gds/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
if [ "$level" = npu_cluster ]; then
  $PYTHON_EXE flow/common/merge_block_gds.py "$build/gds/final.gds" build/npu_tile/npu_tile.gds npu_tile \
    "$build/gds/merged.gds"
  mv "$build/gds/merged.gds" "$build/gds/final.gds"
fi
mv "$build/gds/final.gds" "$build/final.gds"
