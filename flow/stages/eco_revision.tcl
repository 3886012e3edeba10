# ============================================================================
# eco_revision.tcl : functional patch on the base revision's final layout
# ============================================================================

# The patch (tools/eco_patch.py) names new cells, routed nets whose loads
# move to new logic, and pins that are rewired. Only new cells are placed,
# in free sites, and only the nets that the patch touched are routed again.
# The stage ends with the global routes of those nets in 5_eco_placed.odb,
# and eco_revision_route.tcl routes them in detail.

source flow/lib/flow.tcl
source flow/$design/setup.tcl

set base_out $::env(BASE_BUILD)/$design
read_db $base_out/6_final.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_layer_parasitics
set_flow_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
source $out/eco_patch.tcl

# Base cells and their places, for the count of moved cells
array set base_place {}
array set base_master {}
foreach inst [$block getInsts] {
  set base_place([$inst getName]) [$inst getLocation]
  set base_master([$inst getName]) [[$inst getMaster] getName]
}

# Pins of each routed net, so that a net whose connections change is found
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
array set base_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set base_pins([$net getName]) [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Nets of the patch
# ============================================================================

# The database keeps brackets in cell and net names escaped, and ports and
# cell pins plain
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# The net behind an input port's buffer, since the port net feeds only it
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_revision: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match "BUF*" [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Each tie reference gets a tie cell of its own, placed at its load
set tie_count 0
proc tie_net {value} {
  global tie_count db block new_cells
  incr tie_count
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $block $master eco_tie_$tie_count]
  set net [odb::dbNet_create $block eco_tie_net_$tie_count]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend new_cells $inst
  return $net
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$block findNet [db_name $first]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $first]]
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name $first]]
      if {$inst eq "NULL"} {
        error "eco_revision: no cell $first"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "eco_revision: $first/$second has no net"
      }
      return $net
    }
    port {
      return [port_net $first]
    }
    tie {
      return [tie_net $first]
    }
  }
  error "eco_revision: unknown reference $reference"
}

# ============================================================================
# Patch
# ============================================================================

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_revision: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master [db_name $name]]
}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [$block findInst [db_name $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# Loads of a routed net move to its new logic; the new cells keep the old
# net where they read it
set moved_loads 0
foreach move $eco_moves {
  lassign $move driver reference
  set old_net [reference_net $driver]
  set new_net [reference_net $reference]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] || [string match "eco_*" [[$iterm getInst] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved_loads
  }
  foreach bterm [$old_net getBTerms] {
    $bterm connect $new_net
    incr moved_loads
  }
}

set rewired 0
foreach root $eco_roots {
  lassign $root pin reference
  set new_net [reference_net $reference]
  if {[lindex $pin 0] eq "pin"} {
    set iterm [[$block findInst [db_name [lindex $pin 1]]] findITerm [lindex $pin 2]]
    $iterm disconnect
    $iterm connect $new_net
  } else {
    # An output port is rewired at the input of its buffer
    set net [[$block findBTerm [lindex $pin 1]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm A]
      $iterm disconnect
      $iterm connect $new_net
    } else {
      error "eco_revision: output port [lindex $pin 1] has no buffer"
    }
  }
  incr rewired
}
puts "eco_revision: [llength $new_cells] new cells, $moved_loads loads moved, $rewired pins rewired"

# Logic that nothing reads any more, buffers of the old nets included
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set master_name [$master getName]
    if {[regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set read 1
        }
      }
    }
    if {$outputs > 0 && !$read} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    if {![string match "eco_*" [$inst getName]]} {
      lappend removed [$inst getName]
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
# New cells that the sweep found unread are counted, and the rest looked up
# again, since the sweep's pointers are gone
set new_names [lmap inst $new_cells {$inst getName}]
set new_cells {}
set removed_new 0
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed_new
  } else {
    lappend new_cells $inst
  }
}
puts "eco_revision: $removed_new new cells unread and removed"

set channel [open $reports/eco_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "eco_revision: [llength $removed] cells removed, listed in $reports/eco_removed.txt"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of its drivers and its loads, so that a
# wide net that it only reads does not pull it away. New cells reached
# through other new cells follow over a few rounds, and all are legalized
# into free sites with every other cell locked.
proc pin_mean {inst placed_only} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      if {$placed_only && ![info exists ::placed([$other_inst getName])]} {
        continue
      }
      set box [$other_inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) 1
}
foreach inst $new_cells {
  unset placed([$inst getName])
}
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set point [pin_mean $inst [expr {$round == 0}]]
    if {[llength $point]} {
      $inst setLocation [lindex $point 0] [lindex $point 1]
      $inst setPlacementStatus PLACED
      set placed([$inst getName]) 1
    }
  }
}
foreach inst $new_cells {
  if {![info exists placed([$inst getName])]} {
    error "eco_revision: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists base_place([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

proc report_timing_now {title} {
  puts "eco_revision: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
estimate_parasitics -placement
report_timing_now "after the patch, placement parasitics"
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format end -digits 1

# ============================================================================
# Repair
# ============================================================================

# The copied logic comes from a netlist that never saw placement, so setup
# is repaired by sizing, threshold swaps and buffers, and hold after it. A
# base cell that repair resizes may move in legalization; every other base
# cell stays locked.
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin $setup_margin
repair_hold $hold_margin 1
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -skip_buffering -setup_margin $setup_margin

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists base_master($name)] &&
      $base_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_timing_now "after repair"

# Base cells that moved or changed master
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists base_place($name)] && $base_place($name) ne [$inst getLocation]} {
    incr moved
  }
  if {[info exists base_master($name)] && $base_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco_revision: $moved base cells moved, $resized resized, of [array size base_place]"

# ============================================================================
# Wires taken up
# ============================================================================

# The global routes of the changed nets come first. The incremental global
# router takes up the wires of every net that it routes again, and it
# crashed (signal 11 in updateDirtyRoutes) where the stage had taken them up
# ahead of it, in run 27's second try and in its repeat.
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
global_route -end_incremental
set rerouted 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr rerouted
  }
}

# Cells that are new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_place($name)] || $base_place($name) ne [$inst getLocation] ||
      $base_master($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Nets whose connections changed and every net of a changed cell, where
# global routing left their wires
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![info exists base_pins($name)] || $base_pins($name) ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
}
source flow/eco/pin_access.tcl
lassign [free_pin_access_nets $changed] off_access crossing
puts "eco_revision: wires taken up from $rerouted nets routed again globally, $taken more that changed or touch\
  [llength $changed] changed cells, $off_access that meet a pin away from its access points, $crossing that cross\
  a pin of a changed cell"
write_db $out/5_eco_placed.odb
