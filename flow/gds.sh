#!/usr/bin/env bash
# ------------------------------------------------------------------
# gds.sh  stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------
set -euo pipefail

design=$1
folder=$2
source <(sed -n 's/^export \(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\|GDS_FILES\|PLATFORM_DIR\)=.*\)/\1/p' "$VARS_SH")

# Layer technology
# KLayout reads every LEF in the DEF's folder and counts the .lyt's LEF
# paths from it, or the stream loses its vias with only a warning. The
# level's folder also holds its abstracts, whose macro would then be
# read twice, so the DEF is streamed from a folder of its own with a
# hard link to it (KLayout follows a symbolic one) and a link to the
# technology LEF.
stream="$folder/stream"
rm -rf "$stream" && mkdir -p "$stream"
ln "$folder/6_final.def" "$stream/6_final.def"
ln -s "$(realpath "$TECH_LEF")" "$stream/klayout_tech.lef"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$stream/klayout.lyt" \
  --lef-files "$stream/klayout_tech.lef" $SC_LEF $ADDITIONAL_LEFS $BLOCK_LEFS \
  --reference-dir "$stream"

# Stream
export GDS_ALLOW_EMPTY
klayout -zz -rd design_name="$design" \
  -rd in_def="$stream/6_final.def" \
  -rd in_files="$GDS_FILES $BLOCK_GDS" \
  -rd seal_file="" \
  -rd out_file="$folder/6_final.gds" \
  -rd tech_file="$stream/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$folder/6_final.gds"
