# ============================================================================
# check_floorplan.tcl : placed bank against its floorplan and scan rules
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl
read_db $out/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# The outline is sized at the specification's 52%, and placement repair
# may add at most 6 points of buffers and upsized cells to it
if {$utilization != 0.52} {
  fail "the floorplan is sized at $utilization, not 0.52"
}
set utilization_limit [expr {$utilization + 0.06}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$used / $core_area}]
puts [format "utilization %.1f%%" [expr {100 * $placed}]]
if {$placed > $utilization_limit} {
  fail [format "utilization %.1f%% over %.1f%%" [expr {100 * $placed}] [expr {100 * $utilization_limit}]]
}

# SRAMs in R0, flush with the east core edge, with no cell in their halo
set site_width 0.054
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is in [$inst getOrient], not R0"
  }
  if {[$core xMax] - [$box xMax] > round($site_width * $dbu)} {
    fail "[$inst getName] is not at the east core edge"
  }
  set west  [expr {[$box xMin] - $halo}]
  set south [expr {[$box yMin] - $halo}]
  set east  [expr {[$box xMax] + $halo}]
  set north [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $west && [$other_box xMin] < $east &&
        [$other_box yMax] > $south && [$other_box yMin] < $north} {
      fail "[$other getName] lies in the halo of [$inst getName]"
    }
  }
}

# Routing up to M6, the partition's top layer
if {$max_routing_layer ne "M6"} {
  fail "the flow routes up to $max_routing_layer, not M6"
}

# Signal pins on the north and south edges only, on the pin layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        fail "[$bterm getName] is on [[$box getTechLayer] getName]"
      }
      if {[$box yMax] != [$die yMax] && [$box yMin] != [$die yMin]} {
        fail "[$bterm getName] is not on the north or south edge"
      }
    }
  }
}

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
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    fail "[$inst getName] ($name) has no scan twin"
  }
  if {[string match SDF* $name] || [string match ICG* $name]} {
    set port [driving_port [[$inst findITerm SE] getNet]]
    if {$port ne "scan_en"} {
      fail "[$inst getName] SE is not driven from scan_en"
    }
  }
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: $design passed"
