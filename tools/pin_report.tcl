# ============================================================================
# pin_report.tcl : pin edge, layer, position and order
# ============================================================================

set database $::env(PIN_DB)
set report   $::env(PIN_REPORT)
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Signal pins by edge
# ============================================================================

# A pin belongs to the die edge that its shape touches. The order along an
# edge runs west to east on the north and south edges and south to north on
# the west and east edges, as in the floorplan scripts.
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supplies "[$bterm getName] $layer" 1
        continue
      }
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMin]
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [$box yMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [$box yMin]
      } else {
        set edge inside
        set along [$box xMin]
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
  }
}

set channel [open $report w]
puts $channel "# Pins of [$block getName] from [file normalize $database]"
puts $channel [format "# Die %.3f x %.3f um, origin at the south-west corner; positions are pin centres in um" \
  [um [$die dx]] [um [$die dy]]]
puts $channel "#"
puts $channel [format "# %-6s %5s  %-24s %-6s %-5s %10s %10s" edge order pin dir layer x y]

set summary {}
foreach edge {north south west east inside} {
  set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  set order 0
  foreach pin $on_edge {
    lassign $pin edge along name direction layer x y
    incr order
    puts $channel [format "  %-6s %5d  %-24s %-6s %-5s %10.3f %10.3f" $edge $order $name $direction $layer $x $y]
  }
  if {$order > 0} {
    set first [lindex $on_edge 0 2]
    set last  [lindex $on_edge end 2]
    lappend summary [format "# %-6s %5d pins, %s first, %s last" $edge $order $first $last]
  }
}

# ============================================================================
# Supply pins and summary
# ============================================================================

puts $channel "#"
foreach key [lsort [dict keys $supplies]] {
  lassign $key name layer
  puts $channel [format "# supply %-4s %-4s %5d shapes" $name $layer [llength [dict get $supplies $key]]]
}
foreach line $summary {
  puts $channel $line
}
close $channel

foreach line $summary {
  puts "pin_report: [string range $line 2 end]"
}
puts "pin_report: wrote $report"
