#!/usr/bin/env bash
# ============================================================================
# make_copies.sh : mutant and damaged RTL copies for the proofs
# ============================================================================
# Usage: make_copies.sh OUT_DIR
set -euo pipefail

out="$1"
rtl="$(cd "$(dirname "$0")/../rtl" && pwd)"

# Each edit must change its file, so a moved line fails here and not later
# as a proof of an unchanged design.
edit() {
  local source="$1" target="$2"
  shift 2
  mkdir -p "$(dirname "$target")"
  sed "$@" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "make_copies.sh: no change in $target" >&2
    exit 1
  fi
}

# ============================================================================
# Clock gate held open
# ============================================================================

edit "$rtl/sfe_clock_gate.sv" "$out/gate_open/sfe_clock_gate_open.sv" \
  -e 's/^module sfe_clock_gate (/module sfe_clock_gate_open (/' \
  -e 's/\.B (enable_n)/.B (1'"'"'b0)/'
edit "$rtl/sfe_bank.sv" "$out/gate_open/sfe_bank_gate_open.sv" \
  -e 's/^module sfe_bank$/module sfe_bank_gate_open/' \
  -e 's/^  sfe_clock_gate u_clock_gate (/  sfe_clock_gate_open u_clock_gate (/'

# Self-test: the gate no longer opens for an arriving release
edit "$rtl/sfe_bank.sv" "$out/gate_selftest/sfe_bank.sv" \
  -e 's/^\(  assign gate_enable = !reset_delayed || park_valid\) || rel_valid\( || activity;\)$/\1\2/'
edit "$out/gate_selftest/sfe_bank.sv" "$out/gate_selftest/sfe_bank_gate_open.sv" \
  -e 's/^module sfe_bank$/module sfe_bank_gate_open/' \
  -e 's/^  sfe_clock_gate u_clock_gate (/  sfe_clock_gate_open u_clock_gate (/'

# ============================================================================
# Read flag kept through reset
# ============================================================================

edit "$rtl/sfe_bank_walk.sv" "$out/reset_read/sfe_bank_walk_reset_read.sv" \
  -e 's/^module sfe_bank_walk$/module sfe_bank_walk_reset_read/' \
  -e "s/^      read_pending <= 1'b0;$/      read_pending <= start_read || continue_read;/"

# ============================================================================
# Park check without its bucket hold
# ============================================================================

edit "$rtl/sfe_bank_park_queue.sv" "$out/check_selftest/sfe_bank_park_queue.sv" \
  -e 's/^\(      blocking\[s\] *= (live\[s\] \&\& any_free \&\& passed\[s\]) || appending\[s\]\) || (check_pass \&\& check_slot\[s\]);$/\1;/'

# ============================================================================
# Append and walk on one bucket
# ============================================================================

# A park may append to the bucket under walk, the link write port no longer
# waits for the walk's unlink, and an unlinked entry moves its bucket's tail
# even with no entry kept ahead of it
edit "$rtl/sfe_bank_park_queue.sv" "$out/tail_selftest/sfe_bank_park_queue.sv" \
  -e 's/^\(                    \&\& !(|(same_bucket\[s\] \& occupied \& ~filling))\)$/\1;/' \
  -e '/^                    \&\& !(engine_busy \&\& bucket\[s\] == walk_bucket);$/d'
edit "$rtl/sfe_bank_walk.sv" "$out/tail_selftest/sfe_bank_walk.sv" \
  -e "s/^  assign link_free         = !proceed;$/  assign link_free         = 1'b1;/" \
  -e 's/^  assign table_set_tail = unlink \&\& previous_valid \&\& entry_last;$/  assign table_set_tail = unlink \&\& entry_last;/'
