#!/usr/bin/env bash
# =============================================================================
# gds.sh                   Stream a routed level to GDS with KLayout
# =============================================================================
set -euo pipefail

design=$1
level=build/$design
python=${PYTHON_EXE:-/opt/eda/bin/python3}
platform=$FLOW_HOME/platforms/asap7

# Cell layouts, and the hardened partition's own GDS at the top
gds_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds"
gds_files="$gds_files $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
lef_files="$TECH_LEF $CELL_LEFS $MACRO_LEFS"
if [ "$design" = rce ]; then
  gds_files="$gds_files build/rce_slice/final.gds"
  lef_files="$lef_files build/rce_slice/views/rce_slice.lef"
fi

# The technology file names its LEFs relative to the DEF's folder, because
# KLayout looks for them there and drops the vias of any it cannot find
$python $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $level/klayout.lyt \
  --lef-files $lef_files \
  --reference-dir $level

# The SRAM macros have no layout and stay empty cells
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=$design \
  -rd in_def=$level/final.def \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file=$level/final.gds \
  -rd tech_file=$level/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
