#!/bin/bash
# ============================================================================
# reset_xcheck.sh: Icarus four-state reset check of ptw_top
# ============================================================================
# Usage: checks/reset_xcheck.sh [RTL files...]   (default: design.json's files)
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OUT=build/checks/reset_xcheck
mkdir -p "$OUT"

if [ $# -gt 0 ]; then
  FILES=("$@")
else
  mapfile -t FILES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -o "$OUT/sim" -s reset_xcheck_tb \
  checks/reset_xcheck_tb.sv rtl/macro/*.sv "$CELLS" "${FILES[@]}" > "$OUT/compile.log" 2>&1 || {
  cat "$OUT/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
}

timeout 600 vvp -n "$OUT/sim" > "$OUT/sim.log" 2>&1 || true
cat "$OUT/sim.log" | grep -E "^XCHECK" || true

# Only an explicit pass line counts
grep -qx "XCHECK PASS" "$OUT/sim.log"
