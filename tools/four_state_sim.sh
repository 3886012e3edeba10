#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh : Icarus run of the synthesized sfe netlists
# ============================================================================
# Usage: four_state_sim.sh OUT [TOP_NETLIST [BANK_NETLIST]]
set -uo pipefail

out="$1"
top_netlist="${2:-build/sfe/1_synth.v}"
bank_netlist="${3:-build/sfe_bank/1_synth.v}"
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"

fail() {
  echo "FOUR-STATE FAIL sfe: $1"
  exit 1
}

for file in "$top_netlist" "$bank_netlist"; do
  [ -f "$file" ] || fail "no netlist $file"
done
models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ -n "$models" ] || fail "no cell models in $cells"
mkdir -p "$out"

# The kit ships Verilog models of the RVT cells only. The LVT and SLVT cells
# have the same function, so the netlists are renamed to RVT in a copy.
for level in top bank; do
  source_file=$top_netlist
  [ $level = bank ] && source_file=$bank_netlist
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$source_file" > "$out/$level.v" \
    || fail "cannot copy $source_file"
done

# Compile
iverilog -g2012 -o "$out/four_state_sim.vvp" \
  tools/four_state_sim.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv \
  "$out/top.v" "$out/bank.v" $models > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Run
timeout 1800 vvp -n "$out/four_state_sim.vvp" > "$out/run.log" 2>&1
status=$?
grep -E '^(RESET|TRANSFER|UNKNOWN|ERROR|RESULT)' "$out/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -E '^FOUR-STATE (PASS|FAIL)' "$out/run.log" || fail "the run gave no result"
grep -q '^FOUR-STATE PASS' "$out/run.log"
