# ============================================================================
# eco.tcl : last timing and routing repairs on the routed level
# ============================================================================

# The routed level is timed on its extracted wires, failing setup paths are
# repaired, hold misses get delay cells, and only new and resized cells move.
# Every net whose pins changed, the nets of every moved or resized cell, and
# the nets that the router's last report names lose their wires. The
# detailed router then works through the guides of every net, as in the
# route stage: on the routed bank its track assignment and the time of its
# first pass equalled the route stage's, and that pass ended with 598
# markers where the route stage's had 8,078 (run 14).

source flow/lib/flow.tcl
source flow/$design/setup.tcl
source flow/$design/eco.tcl

read_db $out/5_route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_layer_parasitics
set_flow_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]

# A level whose eco.tcl turns the stage off passes its routed database on
# unchanged
if {!$eco_enabled} {
  puts "eco: off for $design (flow/$design/eco.tcl), the routed database is passed on"
  write_db $out/5_eco.odb
  exit
}

# The routed wires' parasitics come from an extraction of the routed
# database in a session of its own (eco_extract.tcl). Extracting them in
# this session instead breaks the detailed route below: on the routed bank,
# with one net's wires taken up and nothing else changed, the router's
# first pass ended with 598 markers, and with an extraction in the same
# session it had 330,483 at 30% of that pass (run 14).
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  -log $out/logs/eco_extract.log flow/stages/eco_extract.tcl >@ stdout 2>@ stderr
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/5_route.spef
}
# The constraints are read once the routed wires' parasitics stand, since
# the port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival), which the SDC finds when it is read. Read before the
# parasitics, the top's wait ports counted from a register 56 ps earlier at
# SS than the one that sign-off chose on the same wires, and the stage's
# +9.9 ps of setup was -18.7 ps at sign-off (run 23).
read_sdc constraints/$design.sdc
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Repair
# ============================================================================

# The pins of a net, as one sorted list, so that a net whose connections
# repair changed can be found
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Masters, places and net connections before repair
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental
# A level may mend its clock leaves first, on the routed wires' slews
if {[llength [info procs eco_clock_repair]]} {
  eco_clock_repair
}
# Resizing, threshold and pin swaps: new buffers and clones stop repair on
# a routed level, since it cannot build their trees from the global routes
# there (RSZ-0074), and a removed buffer would merge two routed nets.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $eco_setup_margin
# A level may place some hold cells itself first
if {[llength [info procs eco_hold_repair]]} {
  eco_hold_repair $eco_hold_margin
}
# A level that places its port registers' hold cells itself does so here
# too, ahead of the general hold repair, as at global routing. A second
# round takes what the first round's delay estimates left.
if {[llength [info procs repair_input_hold]]} {
  repair_input_hold $eco_hold_margin
  repair_input_hold $eco_hold_margin
}
# The general hold repair keeps off that level's port nets, since a delay
# cell there lengthens every path from the port: in the top's first eco
# run an HB4 on wait0_data[38] took 86 ps at SS from the wait channel's
# ready path, which then missed setup by 21.3 ps at sign-off.
set held_port_nets {}
if {[info exists input_hold_ports]} {
  # At the top of a level a port's net bears the port's name
  set held_port_nets [get_nets $input_hold_ports]
  set_dont_touch $held_port_nets
}
repair_hold $eco_hold_margin 1
# Setup again for what the hold cells took, by sizing only, so that every
# hold cell stays, and hold again for what the sizing took
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin 1
if {[llength $held_port_nets]} {
  unset_dont_touch $held_port_nets
}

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
# New cells inside a level's region join its group, and a cell placed over
# a hardened block may move as far as the level lets the legalizer reach,
# as at global routing
if {![info exists detailed_placement_reach]} {
  set detailed_placement_reach {}
}
set reach_args [expr {[llength $detailed_placement_reach] ? [list -max_displacement $detailed_placement_reach] : {}}]
adopt_region_cells
detailed_placement {*}$reach_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# ============================================================================
# Routing
# ============================================================================

# Wires of every net on a changed cell, of every net whose pins changed,
# and of the nets in the router's last markers, are taken up and routed
# again, and so are the kept wires that flow/eco/pin_access.tcl finds in
# the router's way.
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend nets $net
  }
}
set rewired [llength $nets]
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
puts "eco: [llength $nets] nets routed again, $rewired of them with changed pins"
global_route -end_incremental
source flow/eco/pin_access.tcl
lassign [free_pin_access_nets $changed] off_access crossing
puts "eco: $off_access more nets that meet a pin away from its access points and $crossing that cross a pin of a changed cell routed again"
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
