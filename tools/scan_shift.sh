#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a stitched level
# ============================================================================

set -uo pipefail

cut=0
if [[ ${1:-} == -cut ]]; then
  cut=1
  shift
fi
if [[ $# -ne 4 && $# -ne 6 ]]; then
  echo "usage: $0 [-cut] LEVEL WORK DATABASE REPORT [BANK_DATABASE BANK_REPORT]" >&2
  exit 2
fi
level=$1
work=$2
database=$3
report=$4
bank_database=${5:-}
bank_report=${6:-}

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
tools=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tools/.." && pwd)
jobs=${SCAN_JOBS:-3}
export TMPDIR=/tmp

fail() {
  echo "SCAN FAIL $level: $*" | tee -a "$work/scan_shift.log"
  exit 1
}

mkdir -p "$work"
rm -f "$work/scan_shift.log"
start=$(date +%s)

if [[ $level == sfe && -z $bank_database ]]; then
  fail "the top needs the bank's database and chain report"
fi
for file in "$database" "$report" ${bank_database:+"$bank_database" "$bank_report"}; do
  [[ -f $file ]] || fail "$file is missing"
done

# ============================================================================
# Netlists
# ============================================================================

write_netlist() {
  rm -f "$work/$2.v"
  cat > "$work/$2.tcl" <<EOF
read_db $1
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/$2.v
EOF
  openroad -no_init -no_splash -exit -threads 1 "$work/$2.tcl" > "$work/$2.log" 2>&1 ||
    fail "write_verilog of $1 failed, see $work/$2.log"
  [[ -s $work/$2.v ]] || fail "write_verilog of $1 wrote nothing"
}

write_netlist "$database" "$level"
netlists=("$work/$level.v")
if [[ -n $bank_database ]]; then
  write_netlist "$bank_database" sfe_bank
  netlists+=("$work/sfe_bank.v")
fi

# Self-test
# -cut ties one SI low in the level's own netlist, so the run must fail.
if ((cut)); then
  line=$(grep -n -m 1 -E '\.SI\(_[0-9]+_\)' "$work/$level.v" | cut -d: -f1)
  [[ -n $line ]] || fail "no internal SI net to cut"
  sed -i "${line}s/\.SI(_[0-9]*_)/.SI(1'b0)/" "$work/$level.v"
  echo "cut: SI tied low at line $line of $work/$level.v"
fi

# ============================================================================
# Chain lengths
# ============================================================================

# Report lines: chain, clock, length, wire, order, first flop, last flop
chain_lengths() {
  awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $3 }' "$1"
}

flop_count() {
  grep -c -E '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$1"
}

lengths=()
if [[ $level == sfe ]]; then
  mapfile -t bank_chains < <(chain_lengths "$bank_report")
  ((${#bank_chains[@]} == 4)) || fail "$bank_report lists ${#bank_chains[@]} chains, not 4"
  for bank in 0 1 2 3 4 5 6 7; do
    for entry in "${bank_chains[@]}"; do
      read -r chain length <<< "$entry"
      lengths[4 * bank + chain]=$length
    done
  done
  bank_total=$(printf '%s\n' "${bank_chains[@]}" | awk '{ total += $2 } END { print total }')
  bank_flops=$(flop_count "$work/sfe_bank.v")
  ((bank_total == bank_flops)) || fail "bank chains hold $bank_total flops, its netlist $bank_flops"
fi

mapfile -t chains < <(chain_lengths "$report")
((${#chains[@]} == 4)) || fail "$report lists ${#chains[@]} chains, not 4"
for entry in "${chains[@]}"; do
  read -r chain length <<< "$entry"
  lengths[chain]=$length
done
total=$(printf '%s\n' "${chains[@]}" | awk '{ total += $2 } END { print total }')
count=$([[ $level == sfe ]] && echo 36 || echo 4)
for ((chain = 0; chain < count; chain++)); do
  [[ -n ${lengths[chain]:-} ]] || fail "no chain reported for scan_out[$chain]"
done
list=$(IFS=,; echo "${lengths[*]}")
flops=$(flop_count "$work/$level.v")
((total == flops)) || fail "chains hold $total flops, the netlist $flops"

# ============================================================================
# Cell models
# ============================================================================

# Standard cells from their Liberty functions, both Vt flavours
if [[ ! -s $work/cells.v ]]; then
  script=""
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      for file in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz; do
        script+="read_liberty -ignore_miss_func $file; "
      done
    done
    script+="read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
  done
  yosys -q -l "$work/cells.log" -p "$script write_verilog -noattr $work/cells.v.part" > /dev/null 2>&1 ||
    fail "Liberty import failed, see $work/cells.log"
  mv "$work/cells.v.part" "$work/cells.v"
fi

# Every ICG cell of the netlists on the latch model
for gate in $(grep -ohE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | sort -u); do
  echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
  echo "  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done > "$work/clock_gates.v"

# ============================================================================
# Build and run
# ============================================================================

defines=()
[[ $level == sfe ]] && defines+=(-DSCAN_TOP)

rm -rf "$work/model"
verilator --binary --timing -j "$jobs" --top-module scan_shift_tb -Mdir "$work/model" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-PINMISSING "${defines[@]}" \
  "$work/cells.v" "$work/clock_gates.v" "$tools/scan_shift_clock_gate.sv" \
  "$root/sim/fakeram7_128x64.sv" "$root/sim/fakeregfile_128x64.sv" \
  "${netlists[@]}" "$tools/scan_shift_tb.sv" > "$work/build.log" 2>&1 ||
  fail "Verilator build failed, see $work/build.log"
built=$(date +%s)

"$work/model/Vscan_shift_tb" "+lengths=$list" 2>&1 | tee -a "$work/scan_shift.log"
status=${PIPESTATUS[0]}
finish=$(date +%s)
echo "time: build $((built - start)) s, shift $((finish - built)) s" | tee -a "$work/scan_shift.log"

if ((status != 0)) || ! grep -q '^SCAN PASS' "$work/scan_shift.log"; then
  grep -q '^SCAN FAIL' "$work/scan_shift.log" || fail "the simulation stopped before its result"
  exit 1
fi
