# ============================================================================
# clock_arrivals.tcl : clock arrival at every register, by trunk tap
# ============================================================================

# One corner (CORNER) in the session, as sign-off times it. Reads
# ARRIVALS_DB, with placement parasitics unless ARRIVALS_SPEF names an
# extracted file, and writes one line for each clock pin of a register or
# block: pin, the trunk tap above it (through buffers and clock gates, or
# "bank" for a block's clock pin) and its late arrival in ps.

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $::env(ARRIVALS_DB)
read_libraries [list $::env(CORNER)]
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_layer_parasitics
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  read_spef $::env(ARRIVALS_SPEF)
} else {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

# Name of the trunk tap net above a clock net
proc clock_tap {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set name [$net getName]
    if {[regexp {^clock_.*_tap_clk$} $name] || [regexp {^clock_bank} $name]} {
      return $name
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "clock_arrivals: no tap found above [$net getName]"
}

set channel [open $::env(ARRIVALS_OUT) w]
set count 0
foreach pin [get_pins -of_objects [get_cells *]] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] && [string match */clk $name]} {
    set tap bank
  } elseif {[string match */CLK $name] && ![string match ICG* [$master getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tap [clock_tap $net]
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_arrivals: no clock arrival at $name"
  }
  puts $channel "$name\t$tap\t$arrival"
  incr count
}
close $channel
if {$count == 0} {
  error "clock_arrivals: no clock pin found"
}
puts "clock_arrivals: $count pins at $::env(CORNER), see $::env(ARRIVALS_OUT)"
