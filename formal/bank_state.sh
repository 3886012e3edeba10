#!/usr/bin/env bash
# ============================================================================
# bank_state.sh : list the bank's state for the miter wrappers
# ============================================================================
# Usage: bank_state.sh OUT_FILE [EXCLUDED...]
# Writes `TIE(path) for every register and array of sfe_bank outside the SRAM
# macros, and `SAME(path) for each of them not named in EXCLUDED. The Yosys
# script beside OUT_FILE selects the excluded registers of the gold bank.
set -euo pipefail

out="$1"
shift
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

sources="rtl/sfe_pkg.sv $(ls "$root"/rtl/sfe_bank*.sv "$root"/rtl/sfe_sram_*.sv | sed "s|$root/||" | tr '\n' ' ')"
sources="$sources rtl/sfe_clock_gate.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv formal/kit_cells.sv"

# Flops and arrays of the flattened bank
cd "$root"
yosys -q -p "read_slang --top sfe_bank $sources; hierarchy -top sfe_bank; proc; flatten; memory -nomap; opt_clean; \
  tee -q -o $work/flops.txt select -list t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff %% %co:+[Q] w:* %i; \
  tee -q -o $work/arrays.txt select -list t:\$mem_v2"

sed 's|^sfe_bank/||' "$work/flops.txt" | grep -v '^\$' | grep -v '\.u_ram\.' | sort -u > "$work/state.txt"
sed 's|^sfe_bank/||' "$work/arrays.txt" | grep -v '\.u_ram\.' | sort -u > "$work/arrays_kept.txt"
[ -s "$work/state.txt" ] || { echo "bank_state.sh: no state found" >&2; exit 1; }

# The macro lines
excluded() {
  local skip
  for skip in "${excludes[@]}"; do
    [ "$1" = "$skip" ] && return 0
  done
  return 1
}

excludes=("$@")
{
  echo "// State of sfe_bank, written by formal/bank_state.sh"
  while read -r name; do
    echo "\`TIE($name)"
    excluded "$name" || echo "\`SAME($name)"
  done < "$work/state.txt"
  while read -r name; do
    echo "\`TIE_ARRAY($name)"
    excluded "$name" || echo "\`SAME_ARRAY($name)"
  done < "$work/arrays_kept.txt"
} > "$out"

# memory_map names the flops of an array $memory\gold.NAME[i]$N, and no
# wire of the array's own name drives them, so an array is selected by its
# cell names as well.
{
  echo "# Excluded state of the gold bank, written by formal/bank_state.sh"
  echo -n "select -set excluded"
  for skip in "$@"; do
    echo -n " w:gold.$skip"
    grep -qx "$skip" "$work/arrays_kept.txt" && echo -n " c:\$memory\\gold.$skip?*"
  done
  echo
} > "${out%.svh}.ys"

for skip in "$@"; do
  grep -qx "$skip" "$work/state.txt" "$work/arrays_kept.txt" || { echo "bank_state.sh: $skip is not bank state" >&2; exit 1; }
done
