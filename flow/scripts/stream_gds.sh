#!/bin/bash
# Stream the final GDS

set -euo pipefail
final=$BUILD_DIR/final
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_name=RM_IHPSG13_1P_256x32_c2_bm_bist
log=$BUILD_DIR/logs/gds.log
mkdir -p "$BUILD_DIR/logs"

# Write the layer technology with LEF paths relative to the DEF
# KLayout reads the LEFs relative to the DEF's folder, and a DEF streamed
# from elsewhere loses its vias with warnings only.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$final/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$sram/lef/$sram_name.lef" \
  --reference-dir "$final" \
  --map-files "$platform/sg13g2.map"

# Merge the DEF with the cell and SRAM layouts
echo "Streaming $final/final.gds (log $log)"
start=$(date +%s)
cd "$final"
rm -f final.gds
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=mljet_dpd -rd in_def=final.def \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/$sram_name.gds" \
  -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"

# Fail on a missing cell, a lost via or an empty file
if grep -E "^\[ERROR|Warning.*(via|VIA)" "$log" >/dev/null; then
  echo "GDS stream reported errors:"
  grep -E "^\[ERROR|Warning.*(via|VIA)" "$log" | head -20
  exit 1
fi
if [ ! -s final.gds ]; then
  echo "GDS stream wrote no file"
  exit 1
fi

# Bridge the well and implant gaps beside padded cells
"$PYTHON_EXE" "$PROJECT_ROOT/flow/scripts/well_bridges.py" final.gds 2>&1 | tee -a "$log"

# Draw the block's boundary as the L
"$PYTHON_EXE" "$PROJECT_ROOT/scripts/views/gds_boundary.py" --def final.def final.gds 2>&1 | tee -a "$log"
echo "GDS streamed in $(( $(date +%s) - start )) s: $(du -h final.gds | cut -f1)"
