# ============================================================================
# clock.tcl : sfe clock trunk, bank tree and register taps
# ============================================================================

source flow/sfe/clock_trunk.tcl

# The platform's clock wire estimate is 51 ohm/um, while the trunk and the
# tree are routed on M5 at 19, so estimate clock nets as M5.
set_wire_rc -clock -layer M5

# ============================================================================
# Trunk and taps
# ============================================================================

# The delay cell is barred from repair by the flow's dont-use list, so only
# this script places it. Repeaters stand at most 60 um apart, because the
# tree builder's net repair buffers any longer trunk wire again.
set clock_buffer         BUFx12f_ASAP7_75t_SL
set clock_delay_cell     HB4xp67_ASAP7_75t_SL
set clock_repeater_step  60.0

# Delay cells of each group: ahead of its node, then for its clock gates,
# its plain registers and its port registers. The top's registers must
# arrive with the banks' registers, one bank insertion delay (250 to 310 ps
# at SS) after the bank clock pins, and every register on a port path
# within 5% of the period (55.6 ps) of the mean arrival at each corner.
# reg_clk follows the west column. One cell is about 57 ps at SS, 41 at TT
# and 33 at FF.
#
# The counts come from clock tree trials (tools/clock_trial.sh, placement
# parasitics), whose arrivals came within 13 ps of sign-off's on run 13's
# routed top. The trials of run 14 took the bank's clock tree paths from a
# model that had no wire parasitics (178 to 275 ps at SS, see
# flow/stages/views.tcl), and put one cell fewer in each node. Run 14's
# placed top, with bank views from the bank's global routing (245 to 361 ps
# at SS), gave with the run 14 counts bank registers +17 to +138 ps of the
# top's mean at SS and all clk sinks spread 188 / 163 / 149 ps at SS / TT /
# FF; with one more cell in each node, as below, the bank registers lie
# from -37 to +85 ps at SS (-13 to +81 at TT, -4 to +78 at FF), all clk
# sinks spread 135 / 124 / 118 ps, and the top's groups' means stay within
# 26 ps of the mean at every corner (SS, ps, mean and range):
#   north gates -16 (-50 to +6), ports +12 (+3 to +19),
#   registers 0 (-20 to +34); south gates +2 (-47 to +10),
#   ports +20 (+16 to +23), registers -10 (-16 to -3); west registers +9.
# The bank's own registers spread 121 ps at SS in that model (the link
# SRAM latest), which no count at the top changes.
#
# The counts below move one cell of each node into its parts, so that every
# part holds a cell that balance_clock_taps can take out again.
#                        node gates registers ports
set north_delay_cells    {4    1     2         2}
set south_delay_cells    {3    1     2         2}
set west_delay_cells     {2    1     1         1}
set register_delay_cells {2    1     1         1}

# Delay of the delay cell and of the finer trim cell at the corners that
# the tree stage loads, in ps, and the largest offset of a tap's mean that
# balancing leaves alone
set clock_trim_cell      HB2xp67_ASAP7_75t_SL
set delay_cell_ps        {SS 57.0 FF 33.0}
set trim_cell_ps         {SS 28.0 FF 16.0}
set balance_tolerance_ps 12.0

# Delay cells from a bank clock net to a bank reset or port gating flop
set spread_delay_cells   5

proc build_clock_trunk {} {
  global clock_buffer clock_delay_cell clock_repeater_step
  global north_delay_cells south_delay_cells west_delay_cells register_delay_cells spread_delay_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sinks by place
  set column [lindex [[$block findRegion west_column] getBoundaries] 0]
  set clock [$block findNet clk]
  set bank_pins {}
  set west {}
  set north {}
  set spread {}
  set south {}
  set bank_top 0
  set bank_bottom inf
  set bank_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set bank_top [expr {max($bank_top, [$box yMax])}]
      set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
      lappend bank_spans [list [$box xMin] [$box xMax]]
    }
  }
  set bank_middle [expr {($bank_top + $bank_bottom) / 2}]
  set bank_spans [lsort -integer -index 0 $bank_spans]
  set bank_west [lindex $bank_spans 0 0]
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend bank_pins [list $pin_x $iterm]
    } elseif {[regexp {bank_reset_n|port_open} [$inst getName]]} {
      lappend spread $iterm
    } elseif {$x < $bank_west} {
      lappend west $iterm
    } elseif {$y < $bank_middle} {
      lappend south $iterm
    } else {
      lappend north $iterm
    }
  }
  if {[llength $bank_pins] != 8} {
    error "build_clock_trunk: [llength $bank_pins] bank clock pins found, 8 expected"
  }
  set bank_pins [lmap entry [lsort -real -index 0 $bank_pins] {lindex $entry 1}]

  # Registers on the wait and release inputs
  set channel_inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(wait|release)[0-9]_} [$bterm getName]]} {
      lappend channel_inputs [$bterm getName]
    }
  }
  set port_pins [port_clock_pins $channel_inputs]
  puts "build_clock_trunk: [llength $port_pins] clock pins on channel inputs"

  foreach iterm [concat $bank_pins $west $north $south] {
    $iterm disconnect
  }
  puts "build_clock_trunk: [llength $bank_pins] bank pins, [llength $west] west, [llength $north] north and [llength $south] south sinks"

  # Trunk from the west pin to the centre of the bank pins
  set centre_x [lindex [pin_centre $bank_pins] 0]
  set trunk_y [expr {$bank_top / double($dbu) + 1.5}]
  lassign [port_location clk] port_x port_y
  set root_x [expr {$port_x + 1.5}]
  set root [clock_cell clock_root $clock_buffer $root_x $port_y $clock]
  set hub [clock_wire clock_trunk $clock_buffer \
    [list [list $root_x $port_y] [list $root_x $trunk_y] [list $centre_x $trunk_y]] \
    $clock_repeater_step $root]

  # Bank clock pins
  clock_row_tree clock_bank $bank_pins $hub $centre_x $trunk_y $clock_repeater_step $clock_buffer

  # Bank reset and port gating flops
  # These stand by their banks and halfway along the strip, so each takes
  # the clock net of the nearest bank pin and, beside that pin, delay cells
  # for the bank's insertion delay. Each chain ends in a tap buffer, so that
  # balance_clock_taps trims it like the others: with fixed counts the
  # port gating flop came 114 ps after the earliest register in run 30b's
  # flat trial. On the register taps they stretched the
  # trees across the band (run 17 trial: north register tap +101 ps, up to
  # +191 ps).
  set index 0
  foreach iterm $spread {
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    set nearest [lindex $bank_pins 0]
    foreach pin $bank_pins {
      if {abs([lindex [$pin getAvgXY] 1] - $flop_x) < abs([lindex [$nearest getAvgXY] 1] - $flop_x)} {
        set nearest $pin
      }
    }
    lassign [$nearest getAvgXY] found pin_x pin_y
    # A flop in the south band is reached around the bank row, whose wire
    # took about one delay cell in the clock trials of run 17.
    set count [expr {$flop_y < $bank_bottom ? $spread_delay_cells - 1 : $spread_delay_cells}]
    set chain [clock_delay clock_spread_$index $clock_delay_cell $count $clock_buffer \
      [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.5}] [$nearest getNet]]
    set flop_net [clock_cell clock_spread_${index}_tap $clock_buffer \
      [expr {$pin_x / double($dbu) + 0.5 * ($count + 1)}] [expr {$pin_y / double($dbu) + 1.5}] $chain]
    $iterm disconnect
    $iterm connect $flop_net
    incr index
  }
  puts "build_clock_trunk: [llength $spread] bank reset and port gating flops on the bank clock nets"

  # North band
  set taps [clock_taps clock_north $clock_delay_cell $north_delay_cells $clock_buffer \
    $hub $north $port_pins]

  # South band, reached through the channel between banks 3 and 4
  set channel_x 0.0
  set widest 0
  foreach west_bank [lrange $bank_spans 0 end-1] east_bank [lrange $bank_spans 1 end] {
    set gap [expr {[lindex $east_bank 0] - [lindex $west_bank 1]}]
    if {$gap > $widest} {
      set widest $gap
      set channel_x [expr {([lindex $east_bank 0] + [lindex $west_bank 1]) / 2.0 / $dbu}]
    }
  }
  set south_y [expr {$bank_bottom / double($dbu) / 2.0}]
  set south_end [clock_wire clock_south $clock_buffer \
    [list [list $centre_x $trunk_y] [list $channel_x $trunk_y] [list $channel_x $south_y]] $clock_repeater_step $hub]
  lappend taps {*}[clock_taps clock_south $clock_delay_cell $south_delay_cells $clock_buffer \
    $south_end $south $port_pins]

  # West column, fed back from the centre so that it shares the trunk
  set west_x [expr {([$column xMin] + [$column xMax]) / 2.0 / $dbu}]
  set west_end [clock_wire clock_west $clock_buffer \
    [list [list $centre_x $trunk_y] [list $west_x $trunk_y]] $clock_repeater_step $hub]
  lappend taps {*}[clock_taps clock_west $clock_delay_cell $west_delay_cells $clock_buffer \
    $west_end $west]

  # reg_clk follows a replica of the clk path to the west column: a root at
  # its own pin, the same buffered legs to the centre and back, and the
  # west column's delay cells. A chain of delay cells that matched the trunk
  # at SS was 322 ps early at FF, since the trunk's delay is mostly wire and
  # barely changes with the corner, while a delay cell's halves.
  set register [$block findNet reg_clk]
  set register_sinks {}
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal]} {
      lappend register_sinks $iterm
    }
  }
  foreach iterm $register_sinks {
    $iterm disconnect
  }
  lassign [port_location reg_clk] register_x register_y
  set register_root_x [expr {$register_x + 1.5}]
  set register_trunk_y [expr {$trunk_y + 1.0}]
  set register_root [clock_cell clock_register_root $clock_buffer $register_root_x $register_y $register]
  set register_end [clock_wire clock_register_trunk $clock_buffer \
    [list [list $register_root_x $register_y] [list $register_root_x $register_trunk_y] \
       [list $centre_x $register_trunk_y] [list $west_x $register_trunk_y]] \
    $clock_repeater_step $register_root]
  lappend taps {*}[clock_taps clock_register $clock_delay_cell $register_delay_cells $clock_buffer \
    $register_end $register_sinks]

  # The tree builder builds trees only on the nets listed, so the gated
  # nets below the taps are listed too.
  set nets [concat $taps [gated_clock_nets $taps]]
  return [lmap net $nets {$net getName}]
}

# ============================================================================
# Tap balancing
# ============================================================================

# Trunk tap above a register's clock net, through buffers and clock gates
proc clock_tap_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[regexp {^clock_.*_tap_clk$} [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Delay cells of a tap's own chain, from the tap up to its node
proc tap_chain_cells {tap_net} {
  global clock_delay_cell clock_trim_cell
  set block [ord::get_db_block]
  regexp {^(.*)_tap_clk$} $tap_net -> prefix
  set cells {}
  set inst [$block findInst ${prefix}_tap]
  while {$inst ne "NULL"} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match ${prefix}_* [$inst getName]]} {
      break
    }
    if {[[$inst getMaster] getName] in [list $clock_delay_cell $clock_trim_cell]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Mean arrival of the banks' registers at each loaded corner, in seconds:
# the mean arrival at the bank clock pins plus the bank's own mean insertion
# delay, which the bank's views stage writes for each corner.
proc bank_register_means {} {
  set block [ord::get_db_block]
  set sums {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [lindex [get_pins [$inst getName]/clk] 0]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrivals clk] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    incr count
  }
  set means {}
  dict for {corner sum} $sums {
    set channel [open $::env(BUILD)/sfe_bank/views/sfe_bank_${corner}_clock.txt]
    set insertion [string trim [read $channel]]
    close $channel
    dict set means $corner [expr {$sum / $count + $insertion * 1e-12}]
  }
  return $means
}

# Mean offset of each tap's registers from their target, in ps, as
# {tap {corner offset}}. The clk target is the banks' register mean, so that
# the top's registers, whose mean the port budgets count from
# (at_mean_arrival), stand with the banks' registers. Balanced to the top's
# own mean, they arrived about 40 ps after the banks' (run 29), which broke
# hold on the wait port paths in flat timing. reg_clk keeps its place
# against clk, so its target moves by the same amount.
proc tap_offsets {} {
  set block [ord::get_db_block]
  set offsets {}
  set shift {}
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {$clock eq "clk"} {
      dict for {corner target} [bank_register_means] {
        dict set shift $corner [expr {$target - [dict get $means $corner]}]
        puts [format "tap_offsets: %s top register mean %.1f ps, bank register mean %.1f ps" \
          $corner [expr {[dict get $means $corner] * 1e12}] [expr {$target * 1e12}]]
      }
    }
    set sums {}
    set counts {}
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set tap [clock_tap_of [$iterm getNet]]
      if {$tap eq ""} {
        continue
      }
      dict incr counts $tap
      dict for {corner time} $corners {
        dict set sums $tap $corner [expr {([dict exists $sums $tap $corner] ? [dict get $sums $tap $corner] : 0.0) + $time}]
      }
    }
    dict for {tap corners} $sums {
      dict for {corner sum} $corners {
        set target [expr {[dict get $means $corner] + [dict get $shift $corner]}]
        set offset [expr {($sum / [dict get $counts $tap] - $target) * 1e12}]
        dict set offsets $tap $corner $offset
      }
    }
  }
  return $offsets
}

# Each tap's chain gains or loses delay cells until the mean arrival of its
# registers lies within the tolerance of its target at every loaded corner,
# or no count does better. The hand counts above came from trials
# with one set of bank views and left the north port registers 50 ps early
# against the mean on another machine's run (run 19), which cost the wait
# ports that much of their budget.
proc balance_clock_taps {} {
  global delay_cell_ps trim_cell_ps balance_tolerance_ps clock_delay_cell clock_trim_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set offsets [tap_offsets]
    set changed 0
    dict for {tap corners} $offsets {
      set line "balance_clock_taps: round $round $tap"
      set worst 0.0
      dict for {corner offset} $corners {
        append line [format " %s %+.1f" $corner $offset]
        set worst [expr {max($worst, abs($offset))}]
      }
      set chain [tap_chain_cells $tap]
      set delays {}
      set trims {}
      foreach inst $chain {
        if {[[$inst getMaster] getName] eq $clock_delay_cell} {
          lappend delays $inst
        } else {
          lappend trims $inst
        }
      }

      # Cheapest change in delay and trim cells that brings the worst
      # corner nearest the mean
      set best {0 0}
      set best_cost $worst
      for {set delay_step [expr {-[llength $delays]}]} {$delay_step <= 3} {incr delay_step} {
        for {set trim_step [expr {-[llength $trims]}]} {$trim_step <= 2} {incr trim_step} {
          set cost 0.0
          dict for {corner offset} $corners {
            set shifted [expr {$offset + $delay_step * [dict get $delay_cell_ps $corner] \
              + $trim_step * [dict get $trim_cell_ps $corner]}]
            set cost [expr {max($cost, abs($shifted))}]
          }
          if {$cost < $best_cost - 2.0} {
            set best [list $delay_step $trim_step]
            set best_cost $cost
          }
        }
      }
      lassign $best delay_step trim_step
      if {$worst <= $balance_tolerance_ps || ($delay_step == 0 && $trim_step == 0)} {
        puts $line
        continue
      }
      puts "$line: [format %+d $delay_step] delay and [format %+d $trim_step] trim cells"

      # Cells nearest the tap go first
      set removed [concat [lrange $delays 0 [expr {-$delay_step - 1}]] [lrange $trims 0 [expr {-$trim_step - 1}]]]
      foreach inst $removed {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }

      # New cells go in ahead of the chain's last buffer
      regexp {^(.*)_tap_clk$} $tap -> prefix
      set tap_inst [$block findInst ${prefix}_tap]
      set end [[[[$tap_inst findITerm A] getNet] getFirstOutput] getInst]
      lassign [$end getLocation] x y
      set added {}
      for {set i 0} {$i < $delay_step} {incr i} {
        lappend added $clock_delay_cell
      }
      for {set i 0} {$i < $trim_step} {incr i} {
        lappend added $clock_trim_cell
      }
      set index 0
      foreach master_name $added {
        set name ${prefix}_balance_${round}_$index
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $inst setLocation [expr {$x - round(0.5 * ($index + 1) * $dbu)}] $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        set input [[$end findITerm A] getNet]
        [$end findITerm A] disconnect
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        [$end findITerm A] connect $net
        incr index
      }
      incr changed
    }
    if {!$changed} {
      break
    }
  }
}
