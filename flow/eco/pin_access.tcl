# ============================================================================
# pin_access.tcl : wires taken up around changed cells
# ============================================================================

# The detailed router stopped with DRT-1231 on flop pins next to new or
# resized cells whose nets it was not routing again (run 26 at the top, run
# 27 in the bank). The wires of every signal net on a cell within the given
# distance of a changed cell are taken up, so that the router finds their
# pins' access afresh. Clock nets keep their wires.
proc free_neighbour_nets {changed distance} {
  set block [ord::get_db_block]
  set reach [expr {int($distance * [$block getDbUnitsPerMicron])}]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]

  # Cells by bin of their lower left corner
  array set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
  }

  set freed 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![info exists bins($bx,$by)]} {
          continue
        }
        foreach other $bins($bx,$by) {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
              continue
            }
            if {[$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              incr freed
            }
          }
        }
      }
    }
  }
  return $freed
}
