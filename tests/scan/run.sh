#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${SCAN_ODB:-$root/build/ibp/place.odb}
out=${SCAN_OUT:-$root/build/scan/run}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram=$root/sim/fakeregfile_128x64.v
timeout=${SCAN_TIMEOUT:-600}

fail() {
  echo "scan check cannot run: $*"
  echo "SCAN FAIL"
  exit 2
}

for tool in openroad iverilog vvp timeout awk sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$odb" "$sram" "$root/tests/scan/write_scan.tcl" "$root/tests/scan/ibp_scan_tb.sv"; do
  [ -f "$file" ] || fail "$file not found"
done
ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"

mkdir -p "$out"
rm -rf "$out/models" "$out"/{design.odb,netlist.v,chains.txt,chains.svh,scan.vvp,write.log,compile.log,sim.log,sim.time}
mkdir "$out/models"

# the database may be rebuilt while the check runs
cp "$odb" "$out/design.odb"

# netlist and chain description
SCAN_ODB=$out/design.odb SCAN_OUT=$out timeout "$timeout" \
  openroad -no_init -no_splash -threads 4 -exit "$root/tests/scan/write_scan.tcl" > "$out/write.log" 2>&1 \
  || { tail -20 "$out/write.log"; fail "netlist and chain description not written"; }
[ -s "$out/netlist.v" ] && [ -s "$out/chains.txt" ] || fail "netlist or chain description is empty"

# cell models for the L and SL cells, from the kit's R models
# The kit's primitives repeat in every file, so they are kept once in their own file.
awk '/^primitive/ { keep = !($2 in seen); seen[$2] = 1 } keep { print } /^endprimitive/ { keep = 0 }' "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$out/models/primitives.v"
for vt in L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    name=$(basename "$file" .v)
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/models/${name}_$vt.v"
  done
done

# Flip-flop outputs get 100 ps. In zero delay a flip-flop whose clock passes more gates or buffers than its neighbour's
# could take the neighbour's new value at the same edge.
for file in "$out"/models/asap7sc7p5t_SEQ_*.v; do
  sed -i -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.1 (QN, int_fwire_IQN);/' -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' "$file"
done
grep -q 'buf #0.1 (QN' "$out"/models/asap7sc7p5t_SEQ_*_L.v || fail "flip-flop output delay not applied to the models"

# chain description as bench settings
awk -v chains=16 '
  function expected(c) { return c == chains - 1 ? "pclk" : "clk" }
  $1 == "chain" {
    c = $2
    seen[c] = 1
    printf "length[%d] = %d;\ninverted[%d] = %d;\nclock_name[%d] = \"%s\";\n", c, $8, c, $10 % 2, c, $12
    note = ""
    if ($4 != "scan_in[" c "]")
      note = note " starts at " $4
    if ($12 != expected(c))
      note = note " clocked by " $12 " not " expected(c)
    notes[c] = note
  }
  $1 == "problem" { notes[$2] = notes[$2] " broken:"; for (i = 3; i <= NF; i++) notes[$2] = notes[$2] " " $i }
  $1 == "unchained" { unchained++ }
  $1 == "shared" { shared++ }
  END {
    for (c = 0; c < chains; c++) {
      if (!(c in seen))
        notes[c] = " missing"
      printf "note[%d] = \"%s\";\n", c, notes[c]
    }
    printf "unchained = %d;\nshared = %d;\n", unchained, shared
  }' "$out/chains.txt" > "$out/chains.svh"

# simulation
iverilog -g2012 -o "$out/scan.vvp" -s ibp_scan_tb -I "$out" \
  "$root/tests/scan/ibp_scan_tb.sv" "$out/netlist.v" "$sram" "$out"/models/*.v \
  > "$out/compile.log" 2>&1 || { tail -30 "$out/compile.log"; fail "netlist does not compile"; }
start=$(date +%s)
timeout "$timeout" vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1 || { tail -30 "$out/sim.log"; fail "simulation failed or timed out"; }
echo "simulated in $(( $(date +%s) - start )) s" > "$out/sim.time"

grep -E '^(chain |unchained |scan flip|pattern |SCAN )' "$out/sim.log" || true
result=$(grep -E '^SCAN (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ "$result" = "SCAN PASS" ] && exit 0
[ "$result" = "SCAN FAIL" ] || echo "SCAN FAIL"
exit 1
