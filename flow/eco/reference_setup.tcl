# ============================================================================
# reference_setup.tcl : bank settings for the ECO's reference netlists
# ============================================================================

source $::env(ECO_ROOT)/flow/sfe_bank/setup.tcl

# Compare results
# The results of every compare instance stay nets, and ABC maps their input
# cones first and on their own, so that the logic behind them reads those
# nets in both reference netlists and the patch can start there.
lappend kept_registers {sfe_bank_compare*/w:satisfied} {sfe_bank_compare*/w:greater} \
  {sfe_bank_compare*/w:unsigned_greater}

rename abc level_abc
proc abc {args} {
  level_abc {*}$args w:*u_compare.satisfied %cie*
  level_abc {*}$args
}
