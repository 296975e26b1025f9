#!/usr/bin/env bash
# Usage: [XPROP_OUT=DIR] scripts/xprop.sh [REPLACEMENT.sv ...]
# A replacement file stands in for the RTL file of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XPROP_OUT:-build/xprop}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=()
for file in "${rtl[@]}"; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  files+=("$file")
done

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  sim/fakeregfile_128x64.sv "${files[@]}" tests/xprop/xprop_tb.sv
vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
