#!/usr/bin/env bash
# Stream a final DEF to GDS with the kit's cell layouts
# Usage: stream_gds.sh DESIGN DEF OUT_GDS WORK_DIR [extra LEF and GDS given as LEF=... GDS=...]
set -euo pipefail

design=$1
def=$2
out=$3
work=$4
shift 4
platform=$FLOW_HOME/platforms/asap7

# Collect the extra views
extra_lef=()
extra_gds=()
for item in "$@"; do
  case $item in
    LEF=*) extra_lef+=("${item#LEF=}") ;;
    GDS=*) extra_gds+=("${item#GDS=}") ;;
    *) echo "stream_gds: unknown argument $item" >&2; exit 2 ;;
  esac
done

# Write the layer technology with every LEF
# The generator needs only the standard library, so any Python 3 serves where PYTHON_EXE is not set.
# KLayout finds the LEFs relative to the DEF's folder, so the technology names them by absolute path.
mkdir -p "$work"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$work/klayout.lyt" \
  --lef-files "$work/klayout_tech.lef" "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform"/lef/fakeram_256x128.lef "$platform"/lef/fakeram_256x64.lef "$platform"/lef/fakeregfile_64x64.lef \
    "${extra_lef[@]}" \
  --reference-dir "$(dirname "$def")"

# Merge the cell layouts under the routed DEF
# The fake SRAMs and register files have no layout, so their cells are left empty.
echo "stream_gds: $design from $def"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds "${extra_gds[@]}")" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"
echo "stream_gds: wrote $out"
