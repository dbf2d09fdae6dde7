#!/bin/bash
# ============================================================================
# scan_shift.sh: shift simulation through every scan chain
# ============================================================================
# Usage: checks/scan_shift.sh DB_OR_NETLIST [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "usage: checks/scan_shift.sh DB_OR_NETLIST [OUT_DIR]"
  echo "SCAN FAIL: no input"
  exit 1
fi
INPUT=$(realpath "$1")
OUT=${2:-build/own_checks/scan_shift/$(basename "${INPUT%.*}")}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM=$FLOW_HOME/platforms/asap7

rm -rf "$OUT"
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Netlist, cell models and chains from OpenROAD
# ----------------------------------------------------------------------------
# Every chain must lead from its own scan input to its scan output, every
# scan flop must be on one, and the longest may be at most 5% longer than
# the shortest.
export SCAN_INPUT=$INPUT SCAN_OUT=$OUT SCAN_CHAINS=8 SCAN_MAX_RATIO=1.05 SCAN_TOP=ptw_top
export SCAN_LEFS="$PLATFORM/lef/asap7_tech_1x_201209.lef
  $PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef
  $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef
  $PLATFORM/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  $PLATFORM/lef/fakeram7_128x64.lef
  $PLATFORM/lef/fakeregfile_128x64.lef"
if ! openroad -no_init -exit -threads 4 checks/scan_shift_trace.tcl > "$OUT/trace.log" 2>&1 ||
   [ ! -f "$OUT/structure" ]; then
  tail -20 "$OUT/trace.log"
  echo "SCAN FAIL: OpenROAD could not trace $INPUT"
  exit 1
fi
grep -E "^Scan (chain|flops)" "$OUT/trace.log" || true
if [ -s "$OUT/structure" ]; then
  sed 's/^/SCAN FAIL: /' "$OUT/structure"
  exit 1
fi

# ----------------------------------------------------------------------------
# Shift simulation (Icarus)
# ----------------------------------------------------------------------------
sed -E 's/^( +)([A-Za-z0-9]+_ASAP7_75t_(L|R|SL)) /\1\2_model /' "$OUT/netlist.v" > "$OUT/netlist_sim.v"

# Icarus stops on the kit's model of DFFASRHQNx1 (an ifnone edge path), so
# the cells of scan_shift_cells.v are taken out of a copy of the kit file.
OWN_CELLS=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' checks/scan_shift_cells.v | paste -sd'|')
perl -0pe "s/^module ($OWN_CELLS) .*?^endmodule//gms" \
  "$PLATFORM"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$OUT/kit_sequential.v"
KIT_MODELS=(
  "$PLATFORM"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
  "$OUT/kit_sequential.v"
)
if ! iverilog -g2012 -o "$OUT/sim" -s scan_shift_tb checks/scan_shift_tb.sv "$OUT/netlist_sim.v" \
     "$OUT/cell_models.v" checks/scan_shift_cells.v "${KIT_MODELS[@]}" rtl/macro/*.sv > "$OUT/compile.log" 2>&1; then
  grep -v "warning" "$OUT/compile.log" | head -20
  echo "SCAN FAIL: compile"
  exit 1
fi

read -r -a PLUSARGS < "$OUT/plusargs" || true
timeout 3600 vvp -n "$OUT/sim" "${PLUSARGS[@]}" > "$OUT/sim.log" 2>&1 || true
grep -E "^(chain|SCAN)" "$OUT/sim.log" || true
grep -qx "SCAN PASS" "$OUT/sim.log"
