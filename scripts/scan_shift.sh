#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [SCAN_CHAINS.txt] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

source=${1:?usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [SCAN_CHAINS.txt] [OUT_DIR]}
chains=${2:-build/flow/reports/scan_chains.txt}
out=${3:-build/checks/scan_shift}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

for tool in iverilog vvp openroad; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$source" ] || fail "no netlist or database $source"
[ -f "$chains" ] || fail "no chain report $chains"
mkdir -p "$out"

# NETLIST
case $source in
  *.odb)
    netlist=$out/netlist.v
    echo "read_db $source" > "$out/write_netlist.tcl"
    echo "write_verilog $netlist" >> "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || fail "write_verilog failed, see $out/write_netlist.log"
    ;;
  *.v)
    netlist=$source
    ;;
  *)
    fail "$source is neither a .v netlist nor an .odb database"
    ;;
esac

# CHAIN LENGTHS
# The stitcher's report gives each chain's flop count, so the expected length does not come
# from the netlist under test.
plusargs=()
total=0
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain="$chain" '$1 == chain && $3 ~ /^[0-9]+$/ { print $3 }' "$chains")
  [ -n "$length" ] || fail "$chains has no length for chain $chain"
  plusargs+=("+length$chain=$length")
  total=$((total + length))
done
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[ "$flops" -eq "$total" ] || fail "the chains hold $total flops but the netlist has $flops scan flops"

# CELL MODELS
# The kit's models are RVT only. Each threshold gets a copy with its own module names, the
# primitives are kept once, and every flop output gets 10 ps so that a zero-delay clock tree
# cannot race the next stage's scan input.
models=$out/cells.v
{
  awk '/^primitive/,/^endprimitive/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for suffix in R L SL; do
    for file in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
      awk '/^primitive/,/^endprimitive/ { next } { print }' "$file" \
        | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g; s/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /"
    done
  done
} > "$models"

# SIMULATION
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$models" sim/fakeregfile_128x64.sv "$netlist" tests/scan/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog could not build the bench"; }
timeout 3600 vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/scan_shift.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$out/scan_shift.log" || true

if grep -q '^SCAN PASS' "$out/scan_shift.log" && ! grep -q '^SCAN FAIL' "$out/scan_shift.log"; then
  echo "PASS scan_shift: 8 chains, $total flops, netlist $netlist"
else
  fail "see $out/scan_shift.log"
fi
