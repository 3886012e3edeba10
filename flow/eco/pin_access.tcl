# ============================================================================
# pin_access.tcl : kept wires taken up ahead of an ECO route
# ============================================================================

# The detailed router stops with DRT-1231 when a kept wire meets its own pin
# in a gcell that holds none of that pin's access points and a worker of a
# later pass ends on the gcell line between the two. That worker takes the
# pin from the wire and finds no access point inside its box. ASAP7 flops
# carry M2 stubs up to 1 um long on their pins, and the route stage leaves
# wires that touch only the far end of a stub: run 26's top stopped on
# u_register_block.stall_count[10]_reg/SI and run 27's bank on
# u_rrb.g_entry[0].u_compare.memory_value[0]_reg/SE, each reached by an M2
# wire that starts on a gcell line of the third pass's workers, 2 and 23 nm
# into the stub. Such nets lose their wires, and so do kept nets whose
# wires cross a pin of a changed cell.

# Gcells whose closed span meets the interval from low to high
proc gcell_span {grid low high} {
  set first [lsearch -sorted -integer -bisect $grid $low]
  if {$first > 0 && [lindex $grid $first] == $low} {
    incr first -1
  }
  set last [lsearch -sorted -integer -bisect $grid $high]
  return [list [expr {max($first, 0)}] [expr {max($last, 0)}]]
}

proc gcell_keys {grid_x grid_y x0 y0 x1 y1} {
  lassign [gcell_span $grid_x $x0 $x1] first_x last_x
  lassign [gcell_span $grid_y $y0 $y1] first_y last_y
  set keys {}
  for {set ix $first_x} {$ix <= $last_x} {incr ix} {
    for {set iy $first_y} {$iy <= $last_y} {incr iy} {
      lappend keys $ix,$iy
    }
  }
  return $keys
}

# Wire shapes of a net on M1 and M2, each as layer, box and centre line
proc wire_shapes {wire} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  set shapes {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign $box x0 y0 x1 y1
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          set name [$layer getName]
          if {$name in {M1 M2}} {
            lappend shapes [list $name $box [list $x $y $x $y]]
          }
        }
      } else {
        set name [[$shape getTechLayer] getName]
        if {$name ni {M1 M2}} {
          continue
        }
        if {$x1 - $x0 >= $y1 - $y0} {
          set y [expr {($y0 + $y1) / 2}]
          lappend shapes [list $name $box [list $x0 $y $x1 $y]]
        } else {
          set x [expr {($x0 + $x1) / 2}]
          lappend shapes [list $name $box [list $x $y0 $x $y1]]
        }
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return $shapes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 > $x1 || $y0 > $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Preferred access points of a pin, as absolute points
proc access_points {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] x y
    if {$orient in {MY R180}} {
      set x [expr {[$master getWidth] - $x}]
    }
    if {$orient in {MX R180}} {
      set y [expr {[$master getHeight] - $y}]
    }
    lappend points [list [expr {$left + $x}] [expr {$bottom + $y}]]
  }
  return $points
}

# Take up the wires of kept nets that meet one of their pins away from its
# access points, or that cross a pin of a changed cell on M1 or M2. Returns
# the two counts.
proc free_pin_access_nets {changed} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]

  # Pins of changed cells, binned by gcell
  array set changed_pins {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        set name [$layer getName]
        if {$name ni {M1 M2}} {
          continue
        }
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        foreach key [gcell_keys $grid_x $grid_y {*}$box] {
          lappend changed_pins($key) [list $name $box $net]
        }
      }
    }
  }

  set off_access 0
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [wire_shapes [$net getWire]]

    # Wires over pins of changed cells
    set crosses 0
    foreach shape $shapes {
      lassign $shape layer box
      foreach key [gcell_keys $grid_x $grid_y {*}$box] {
        if {![info exists changed_pins($key)]} {
          continue
        }
        foreach pin $changed_pins($key) {
          lassign $pin pin_layer pin_box pin_net
          if {$pin_layer eq $layer && $pin_net ne $net && [llength [overlap $box $pin_box]]} {
            set crosses 1
            break
          }
        }
        if {$crosses} {
          break
        }
      }
      if {$crosses} {
        break
      }
    }
    if {$crosses} {
      odb::dbWire_destroy [$net getWire]
      incr crossing
      continue
    }

    # Wires that meet a pin on its M2 shapes in a gcell without an access
    # point. A via onto the pin's M1 marks an access point of its own.
    set off 0
    foreach iterm [$net getITerms] {
      set points [access_points $iterm]
      if {![llength $points]} {
        continue
      }
      array unset access
      foreach point $points {
        foreach key [gcell_keys $grid_x $grid_y {*}$point {*}$point] {
          set access($key) 1
        }
      }
      set pin_shapes {}
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        lappend pin_shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
      set touched {}
      foreach shape $shapes {
        lassign $shape layer box line
        foreach pin $pin_shapes {
          lassign $pin pin_layer pin_box
          if {$pin_layer ne $layer} {
            continue
          }
          set contact [overlap $line $pin_box]
          if {![llength $contact]} {
            continue
          }
          if {$layer eq "M1"} {
            foreach key [gcell_keys $grid_x $grid_y {*}$contact] {
              set access($key) 1
            }
          } else {
            lappend touched {*}[gcell_keys $grid_x $grid_y {*}$contact]
          }
        }
      }
      foreach key $touched {
        if {![info exists access($key)]} {
          set off 1
          break
        }
      }
      if {$off} {
        break
      }
    }
    if {$off} {
      odb::dbWire_destroy [$net getWire]
      incr off_access
    }
  }
  return [list $off_access $crossing]
}
