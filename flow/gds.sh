#!/usr/bin/env bash
# ------------------------------------------------------------------
# gds.sh  stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------
set -euo pipefail

design=$1
folder=$2
source <(sed -n 's/^export \(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\|GDS_FILES\|PLATFORM_DIR\)=.*\)/\1/p' "$VARS_SH")

# Layer technology
# The DEF's LEF paths count from its own folder, or the stream loses
# its vias with only a warning
cp "$TECH_LEF" "$folder/klayout_tech.lef"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$folder/klayout.lyt" \
  --lef-files "$folder/klayout_tech.lef" $SC_LEF $ADDITIONAL_LEFS $BLOCK_LEFS \
  --reference-dir "$folder"

# Stream
export GDS_ALLOW_EMPTY
klayout -zz -rd design_name="$design" \
  -rd in_def="$folder/6_final.def" \
  -rd in_files="$GDS_FILES $BLOCK_GDS" \
  -rd seal_file="" \
  -rd out_file="$folder/6_final.gds" \
  -rd tech_file="$folder/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$folder/6_final.gds"
