# ============================================================================
# pins.tcl : ordered pin placement along the die edges
# ============================================================================

# Port names matching each pattern in turn, bits in ascending order, each
# name once
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $glob]]
    if {![llength $matched]} {
      error "ports_matching: no port matches $pattern"
    }
    foreach name $matched {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Spread the ports evenly and in order along one die edge, between two
# offsets in um from the edge's west or south end.
proc place_edge_pins {ports edge from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set depth 0.4
  set step [expr {($to - $from) / [llength $ports]}]

  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      north { set location [list $position $die_height]; set size [list $width $depth] }
      south { set location [list $position 0];           set size [list $width $depth] }
      west  { set location [list 0 $position];           set size [list $depth $width] }
      east  { set location [list $die_width $position];  set size [list $depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Stop on any port that no edge list placed
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "check_pins_placed: [llength $missing] ports without a pin: [lrange $missing 0 9]"
  }
}
