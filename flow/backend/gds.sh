#!/bin/bash
# Streams final.def to final.gds with the kit's cell layouts, in the current folder.
# Arguments: design name, extra LEF files, extra GDS files.
set -euo pipefail
design=$1
lefs=$2
gds_files=$3
python=${PYTHON_EXE:-python3}
# The layer file's LEF paths count from the DEF's folder, so it is written here.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" --output klayout.lyt \
  --lef-files "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" \
    "$PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef" "$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef" $lefs \
  --reference-dir "$PWD"
rm -f final.new.gds
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def=final.def \
  -rd in_files="$PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds $gds_files" \
  -rd seal_file="" -rd out_file=final.new.gds -rd tech_file=klayout.lyt -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv final.new.gds final.gds
