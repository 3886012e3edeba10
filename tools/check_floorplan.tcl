# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan rules
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $out/3_place.odb
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width 0.054
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Standard cells that overlap an area, given in database units and widened
# by a margin in um
proc cells_in {west south east north margin} {
  global block dbu
  set grow  [expr {round($margin * $dbu)}]
  set west  [expr {$west - $grow}]
  set south [expr {$south - $grow}]
  set east  [expr {$east + $grow}]
  set north [expr {$north + $grow}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $west && [$cell xMin] < $east &&
        [$cell yMax] > $south && [$cell yMin] < $north} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Macros of the level, west to east
set macros_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_placed [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set macros_placed [lsort -real -index 0 $macros_placed]

# ============================================================================
# Routing layers
# ============================================================================

# The specification's layers stand in the level's limits
set limits_file [open signoff/$design.limits.toml]
set limits [read $limits_file]
close $limits_file
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer]} {
  fail "no routing layers in signoff/$design.limits.toml"
  set top_layer none
  set supply_layer none
}
if {$max_routing_layer ne $top_layer} {
  fail "the flow routes signals up to $max_routing_layer, the specification's top layer is $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_layer"
        break
      }
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

# Standard cells and macros over the core. A bank is sized at the
# specification's 52%, and placement repair may add 6 points to it.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%%" [expr {100 * $placed}]]
if {$design eq "sfe_bank"} {
  if {$utilization != 0.52} {
    fail "the outline is sized at $utilization, not 0.52"
  }
  if {$placed > $utilization + 0.06} {
    fail [format "utilization %.1f%% over %.1f%%" [expr {100 * $placed}] [expr {100 * ($utilization + 0.06)}]]
  }
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

if {$design eq "sfe_bank"} {

  # SRAMs in R0 at the east core edge, so their pins face west, with no
  # cell in their halo
  if {[llength $macros_placed] != 3} {
    fail "[llength $macros_placed] SRAMs placed, 3 expected"
  }
  foreach entry $macros_placed {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is in [$inst getOrient], not R0"
    }
    if {[um [expr {[$core xMax] - [$box xMax]}]] > $site_width} {
      fail [format "%s is %.2f um from the east core edge" [$inst getName] [um [expr {[$core xMax] - [$box xMax]}]]]
    }
    set intruders [cells_in [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_halo]
    if {[llength $intruders]} {
      fail "[llength $intruders] cells in the halo of [$inst getName], e.g. [lindex $intruders 0]"
    }
  }

} else {

  # Eight banks in R0, in order west to east on one row, channels of 8 um and
  # 12 um between banks 3 and 4, none wider than the specification's 12 um
  set names {}
  foreach entry $macros_placed {
    lappend names [[lindex $entry 1] getName]
  }
  if {$names ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
    fail "banks west to east are $names"
  }
  set previous ""
  foreach entry $macros_placed {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is in [$inst getOrient], not R0"
    }
    if {$previous ne ""} {
      set last [$previous getBBox]
      if {[$box yMin] != [$last yMin]} {
        fail "[$inst getName] is not on the row of [$previous getName]"
      }
      set gap [um [expr {[$box xMin] - [$last xMax]}]]
      set wanted [expr {[$inst getName] eq "u_bank4" ? $router_channel : $channel}]
      if {abs($gap - $wanted) > $site_width || $gap > 12.0} {
        fail [format "channel %.3f um west of %s, %.1f um wanted" $gap [$inst getName] $wanted]
      }
    }
    set previous $inst
    set intruders [cells_in [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bank_halo]
    if {[llength $intruders]} {
      fail "[llength $intruders] cells in the halo of [$inst getName], e.g. [lindex $intruders 0]"
    }
  }

  # The 8 um channels carry no cells
  set previous ""
  foreach entry $macros_placed {
    set inst [lindex $entry 1]
    if {$previous ne "" && [$inst getName] ne "u_bank4"} {
      set last [$previous getBBox]
      set box [$inst getBBox]
      set intruders [cells_in [$last xMax] [$last yMin] [$box xMin] [$last yMax] 0]
      if {[llength $intruders]} {
        fail "[llength $intruders] cells in the channel west of [$inst getName], e.g. [lindex $intruders 0]"
      }
    }
    set previous $inst
  }

  # Bands of the planned heights, and a strip of about 7:1
  set bank_box [[lindex $macros_placed 0 1] getBBox]
  set south_band [um [expr {[$bank_box yMin] - [$core yMin]}]]
  set north_band [um [expr {[$core yMax] - [$bank_box yMax]}]]
  if {$north_band - $bank_halo < 23.0 || $south_band - $bank_halo < 27.0} {
    fail [format "bands %.2f um north and %.2f um south, 23 and 27 um of rows planned" \
      [expr {$north_band - $bank_halo}] [expr {$south_band - $bank_halo}]]
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 6.3 || $aspect > 7.7} {
    fail [format "aspect %.2f, about 7 planned" $aspect]
  }

  # Register block and the reset and scan entry in the west column
  set column_east [[lindex $macros_placed 0 1] getBBox]
  set outside 0
  foreach inst [$block getInsts] {
    if {![regexp {^(u_register_block|u_reset_scan_entry)\.} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$column_east xMin] || [$box yMin] < [$bank_box yMin] - round($bank_halo * $dbu) ||
        [$box yMax] > [$bank_box yMax] + round($bank_halo * $dbu)} {
      incr outside
      set example [$inst getName]
    }
  }
  if {$outside} {
    fail "$outside cells of the west column units lie outside it, e.g. $example"
  }

}

# ============================================================================
# Pins
# ============================================================================

# Edge of each signal pin by the level's pin plan, and its layer. A bank's
# east and west edges face its neighbours, so it has pins north and south
# only. The top groups wait and wake pins in the middle third of the north
# edge and release pins in the middle third of the south edge.
set third [expr {[$die dx] / 3}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$design eq "sfe_bank"} {
    set edge [expr {[string match rel_* $name] ? "south" : "north"}]
    set layer $pin_layer
  } elseif {[regexp {^(wait|wake)[0-9]_} $name]} {
    set edge north
    set layer $edge_pin_layer
  } elseif {[regexp {^release[0-9]_} $name]} {
    set edge south
    set layer $edge_pin_layer
  } else {
    set edge west
    set layer $west_pin_layer
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on [expr {[$box yMax] == [$die yMax] ? "north" :
                    [$box yMin] == [$die yMin] ? "south" :
                    [$box xMin] == [$die xMin] ? "west" :
                    [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$on ne $edge} {
        fail "$name is on the $on edge, not $edge"
      } elseif {$design eq "sfe" && $edge ne "west" &&
                ([$box xMin] < $third || [$box xMax] > 2 * $third)} {
        fail "$name lies outside the middle third of the $edge edge"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        fail "$name is on [[$box getTechLayer] getName], not $layer"
      }
    }
  }
}

# ============================================================================
# Scan
# ============================================================================

# The port that drives a net, through any chain of buffers
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every flop a scan flop, and the SE pin of every scan flop and clock gate
# driven from scan_en
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
  if {[regexp {^(SDF|ICG)} $master]} {
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName] SE is not driven from scan_en"
    }
    if {[string match ICG* $master]} {
      incr gates
    } else {
      incr flops
    }
  }
}
puts "scan: $flops scan flops, $gates clock gates"

# ============================================================================
# Result
# ============================================================================

if {$failures} {
  puts "CHECK FAIL $design: $failures failures in $database"
  exit 1
}
puts "CHECK PASS $design: $database"
