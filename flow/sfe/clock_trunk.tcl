# ============================================================================
# clock_trunk.tcl : buffered clock wires, delay chains and row trees
# ============================================================================

# Place one buffer or delay cell at a point in microns, fed from the input
# net, and return the new net on its output
proc clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "clock_cell: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffered wire from the input net along a path of points, with repeaters
# evenly spaced at most step microns apart on each leg. The last repeater
# stands on the last point, and its output net is returned.
proc clock_wire {name master points step input} {
  set net $input
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
      set net [clock_cell ${name}_$index $master $x $y $net]
      incr index
    }
    lassign $point x0 y0
  }
  return $net
}

# Chain of delay cells in a short row from a point, ending in one buffer
# that drives the returned net
proc clock_delay {name cell count buffer x y input} {
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_cell ${name}_$i $cell [expr {$x + 0.5 * $i}] $y $net]
  }
  return [clock_cell ${name}_$count $buffer [expr {$x + 0.5 * $count}] $y $net]
}

# Centre of a list of pins in microns
proc pin_centre {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {max(1, [llength $pins]) * double($dbu)}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Clock pins of the registers that capture straight from input ports,
# through at most one buffer, and of the clock gates above them
proc port_clock_pins {ports} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $ports {
    set port_net [[$block findBTerm $name] getNet]
    set loads [$port_net getITerms]
    foreach iterm [$port_net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads {*}[[[[$iterm getInst] findITerm Y] getNet] getITerms]
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      set driver [[$clock getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set clock [[$driver getInst] findITerm CLK]
      }
      dict set pins $clock 1
    }
  }
  return [dict keys $pins]
}

# Taps for one group of registers. A delay chain at the group's centre
# ends in a node, from which clock gates, plain registers and the port
# registers get taps of their own, each behind its own delay cells. The
# tree builder moves each tap buffer to the root of its tree, so a delay
# cell never drives the tap itself, and the tap buffers start out at their
# sinks' centre. Returns the tap nets.
proc clock_taps {name cell counts buffer input sinks {port_pins {}}} {
  lassign $counts count gate_count register_count port_count
  set gates {}
  set registers {}
  set ports {}
  foreach iterm $sinks {
    if {$iterm in $port_pins} {
      lappend ports $iterm
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  lassign [pin_centre $sinks] x y
  set node [clock_delay ${name}_delay $cell $count $buffer $x $y $input]
  set taps {}
  foreach group [list $gates $registers $ports] part {gates registers ports} \
      extra [list $gate_count $register_count $port_count] {
    if {![llength $group]} {
      continue
    }
    set chain [clock_delay ${name}_$part $cell $extra $buffer $x $y $node]
    lassign [pin_centre $group] tap_x tap_y
    set tap [clock_cell ${name}_${part}_tap $buffer $tap_x $tap_y $chain]
    move_clock_sinks $group $tap
    lappend taps $tap
  }
  return $taps
}

# Move sink pins onto a net
proc move_clock_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Balanced binary tree over clock pins in one row, sorted west to east.
# Each half is reached by a buffered wire from the node at x and ends in a
# node at its own centre, until a node drives one pin.
proc clock_row_tree {name pins net x y step master} {
  if {[llength $pins] == 1} {
    move_clock_sinks $pins $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  set side 0
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set centre [lindex [pin_centre $part] 0]
    set node [clock_wire ${name}_$side $master [list [list $x $y] [list $centre $y]] $step $net]
    clock_row_tree ${name}_$side $part $node $centre $y $step $master
    incr side
  }
}

# Output nets of the clock gates that the given nets clock
proc gated_clock_nets {nets} {
  set gated {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend gated $output
        }
      }
    }
  }
  return $gated
}

# Location of a port's first pin in microns
proc port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Wide leaves
# ============================================================================

# The tree builder clusters a tap's registers by place, but at the top a
# few registers can stand far from the rest of their leaf: in run 20 one
# leaf of the north register tap drove 18 registers from x = 507 to 706 um
# (the wake collector's port 1 arbiter at its east end), and sign-off read
# 120.8 ps of clock slew there at TT against 60 ps. Each leaf whose
# registers spread wider than clock_leaf_span (x and y together) is split
# where its registers, in order of x, leave a gap of more than
# clock_leaf_gap: each group but the one nearest the leaf buffer gets a
# copy of that buffer at its centre, fed from the same net, so that its
# registers stay at the same depth of the tree.
proc split_wide_clock_leaves {} {
  global clock_leaf_span clock_leaf_gap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= $clock_leaf_span} {
      continue
    }

    # Groups in order of x, split at each gap wider than clock_leaf_gap
    set groups {}
    set group {}
    set last_x ""
    foreach sink [lsort -real -index 1 $sinks] {
      set x [lindex $sink 1]
      if {$last_x ne "" && $x - $last_x > $clock_leaf_gap} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
      set last_x $x
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      continue
    }

    # The group nearest the leaf buffer keeps it
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    set centres {}
    set nearest 0
    set nearest_distance inf
    set index 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      lappend centres [list $centre_x $centre_y]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set input_net [[$buffer findITerm A] getNet]
    set index 0
    foreach group $groups centre $centres {
      if {$index != $nearest} {
        set name [$buffer getName]_split_$index
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        lassign $centre centre_x centre_y
        $copy setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block ${name}_clk]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
        puts [format "split_wide_clock_leaves: %s, %d registers at x %.1f to %.1f, by %s" [$net getName] [llength $group] [lindex [lindex $group 0] 1] [lindex [lindex $group end] 1] $name]
      }
      incr index
    }
    incr split
  }
  puts "split_wide_clock_leaves: $split leaves wider than $clock_leaf_span um split, $copies buffer copies"
}
