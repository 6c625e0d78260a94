#!/bin/bash
# four-state reset simulation: no control output is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/reset_x
mkdir -p "$out"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_lvt.v"
files=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/reset_x.vvp" -s ibp_reset_x_tb $files sim/fakeregfile_128x64.v "$out/seq_lvt.v" \
  tests/reset_x/ibp_reset_x_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || true
grep -v "^warning\|sorry" "$out/run.log" | tail -5
grep -q "^RESET-X PASS" "$out/run.log"
