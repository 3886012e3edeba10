# ============================================================================
# eco.tcl : last timing and routing repairs on the routed level
# ============================================================================

# The routed level is timed on its extracted wires, the cells on failing
# paths are resized and hold misses get delay cells, and only the new and
# resized cells move. The nets of every changed cell, and the nets that the
# router's last report names, are routed again, while every other wire
# stays as it is.

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/5_route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_layer_parasitics
set_flow_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
read_extracted_parasitics
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Repair
# ============================================================================

# Masters and places before repair, so that changed cells can be found
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# Resizing and threshold swaps only: pin swaps, clones and removed buffers
# would change connections that the search below does not see.
repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin 1

# Only new and resized cells move in legalisation
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# ============================================================================
# Routing
# ============================================================================

# Wires of every net on a changed cell, and of the nets in the router's
# last markers, are taken up and routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
if {[file exists $reports/route_drc.rpt]} {
  set marker_file [open $reports/route_drc.rpt]
  foreach line [split [read $marker_file] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
          }
        }
      }
    }
  }
  close $marker_file
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets routed again"
global_route -end_incremental
# As in the route stage, a trial run may cap the router's passes
# (ROUTE_ITERATIONS).
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations
global_connect

# ============================================================================
# Results
# ============================================================================

write_db $out/5_eco.odb
read_extracted_parasitics
report_stage eco
report_clock_tree eco
