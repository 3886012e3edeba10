# ============================================================================
# flat_timing_views.tcl : netlist and SPEF of one level
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

set database $::env(CHECK_DB)
set views    $::env(VIEWS)
read_db $database
file mkdir $views

# Netlist without taps, fill and decap
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v

# Parasitics
# A routed level is extracted with the platform's rules, which hold one
# corner only, so the same SPEF serves SS, TT and FF. A level without wires
# gets placement estimates, which only serve to try the flat run.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.spef
  set source extracted
} else {
  read_libraries {SS}
  set_layer_parasitics
  source flow/$design/clock.tcl
  estimate_parasitics -placement -spef_file $views/$design.spef
  set source estimated
}

set channel [open $views/$design.parasitics w]
puts $channel $source
close $channel
puts "flat_timing_views: $design netlist and $source parasitics from $database in $views"
