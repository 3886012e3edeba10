# ============================================================================
# setup.tcl : sfe settings by flow stage
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

set macros               {}
set blocks               {sfe_bank}
set units                {sfe_wait_router sfe_wake_collector sfe_release_router sfe_register_block sfe_reset_scan_entry}
set kept_registers       {sfe_reset_scan_entry*/w:bank_reset_n sfe_reset_scan_entry*/w:core_reset_n sfe_reset_scan_entry*/w:port_open_north sfe_reset_scan_entry*/w:port_open_south}
set abc_delay_ps         1111
set clock_gate_min_flops 4

# ============================================================================
# Floorplan
# ============================================================================

# The plan's 420 north band wires gave a 23 um band, whose M2, M4 and M6
# were full at the wait router: a global route of a run 20 trial (the bank
# from its placed views) had 653 nets across x = 470 um, and 232 nets took
# guides longer than twice their half perimeter plus 60 um, some around the
# bank row through the south band. The band is sized for 560 wires instead.
set core_margin          1.08
set west_column          24.0
set channel              8.0
set router_channel       12.0
set bank_halo            1.08
set north_band_wires     560
set south_band_wires     490
set band_track_share     0.5
set edge_pin_layer       M5
set wait_span            150.0
set west_pin_layer       M4
# Regions of the park and release bus registers beside each bank (um, and
# cell area over region area)
set band_register_margin 2.0
set band_register_density 0.4
set min_routing_layer    M2
set max_routing_layer    M7

# ============================================================================
# Placement
# ============================================================================

set place_density        0.55

# The placer's congestion estimate counts the banks' obstructions as
# overflow, so routability mode only slows the top down.
set place_options        {}

# Run 14's top had 317 pins over the 320 ps slew limit at SS after routing,
# and a 604 ps park bus wire from an INVx4 to bank 2 that no stage
# buffered, since the bank's timing model hid the miss at the top. Design
# repair therefore keeps a slew and capacitance margin and breaks every
# wire longer than 300 um.
# Sign-off's extraction gave the long band nets 1.3 to 1.5 times the wire
# capacitance that the flow's estimate at global routing gave them (run 20:
# 61.3 fF against 44.1 fF on a 214 um net to bank 6), and 83 pins missed the
# 320 ps slew limit at SS after a repair to 20% under it. Design repair
# keeps 40% under the slew limit.
set design_repair_args   {-slew_margin 40 -cap_margin 20 -max_wire_length 300}

# ============================================================================
# Clock tree
# ============================================================================

# The bank clock pins are macro sinks, which the tree builder balances with
# the insertion delay of the bank's timing model.
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer      BUFx12f_ASAP7_75t_SL
set cts_cluster_size     20
set cts_cluster_diameter 25
set cts_detached_masters {}
# A leaf whose registers spread wider than this (x and y, um) is split at
# gaps in x wider than clock_leaf_gap (split_wide_clock_leaves)
set clock_leaf_span      100.0
set clock_leaf_gap       30.0
# Routing left 63 hold misses of up to 14.2 ps at FF with a 5 ps margin
# (run 14), mostly scan paths between leaves of one tap.
set hold_margin          12
# Setup is repaired with a margin for what detailed routing takes: the worst
# path of run 20 went from -22.5 ps at global routing to -47.9 ps routed.
set setup_margin         25

# The park and release registers stand by their banks (floorplan). On the
# band taps they stretched each tap's tree across the strip, so each group
# takes its own bank's clock net instead, through a chain that
# balance_clock_taps trims like a tap, and the bus is launched on the clock
# branch of the bank that captures it. A south group is reached along the
# channel west of its bank, with one delay cell less for that wire. A tap
# left without sinks is removed.
proc clock_band_registers {nets} {
  global clock_buffer clock_delay_cell spread_delay_cells channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach group [$block getGroups] {
    if {![regexp {^(park|rel)_registers_(u_bank[0-9]+)$} [$group getName] -> bus bank_name]} {
      continue
    }
    set gates {}
    set registers {}
    foreach inst [$group getInsts] {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend registers $iterm
      }
    }

    set bank [$block findInst $bank_name]
    set bank_box [$bank getBBox]
    lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set trunk_y [expr {$pin_y / double($dbu) + 1.5}]
    set region_box [lindex [[$group getRegion] getBoundaries] 0]
    set group_x [expr {([$region_box xMin] + [$region_box xMax]) / 2.0 / $dbu}]
    set group_y [expr {([$region_box yMin] + [$region_box yMax]) / 2.0 / $dbu}]
    set south [expr {$group_y < [$bank_box yMin] / double($dbu)}]

    # Clock gates take one delay cell less, for their own delay and their
    # gated net's buffers
    foreach {part sinks cells} [list gates $gates [expr {$spread_delay_cells - 1}] registers $registers $spread_delay_cells] {
      if {[llength $sinks] == 0} {
        continue
      }
      set prefix clock_band_${bank_name}_${bus}_$part
      set net [[$bank findITerm clk] getNet]
      set x $pin_x
      set y $trunk_y
      if {$south} {
        set channel_x [expr {[$bank_box xMin] / double($dbu) - $channel / 2.0}]
        set net [clock_wire ${prefix}_wire $clock_buffer \
          [list [list $pin_x $trunk_y] [list $channel_x $trunk_y] [list $channel_x $group_y] [list $group_x $group_y]] \
          200.0 $net]
        set x $group_x
        set y $group_y
        incr cells -1
      }
      for {set i 0} {$i < $cells} {incr i} {
        set net [clock_cell ${prefix}_delay_$i $clock_delay_cell [expr {$x + 0.5 * $i}] $y $net]
      }
      set net [clock_cell ${prefix}_tap $clock_buffer [expr {$x + 0.5 * $cells}] $y $net]
      move_clock_sinks $sinks $net
      puts "clock_band_registers: [llength $sinks] $part of $bank_name's $bus bus on ${prefix}_tap_clk, $cells delay cells"
    }
  }

  # Taps that lost every sink go, with the cells of their own chain
  set kept {}
  foreach name $nets {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || ![regexp {^(.*)_tap_clk$} $name -> prefix]} {
      lappend kept $name
      continue
    }
    set inst [$block findInst ${prefix}_tap]
    set removed 0
    while {$inst ne "NULL" && [string match ${prefix}_* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set inst "NULL"
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && [llength [$input getITerms]] == 1} {
        set inst [$driver getInst]
      }
    }
    puts "clock_band_registers: $name has no sinks left, $removed cells of its chain removed"
  }
  return $kept
}

# ============================================================================
# Routing
# ============================================================================

# Placement left M2 and M4 at about a fifth of their tracks and M3, M5 and M7
# almost empty, with the banks' obstructions already taken out. With 0.4 on
# M2, global routing put 168 mm of wire there (run 13), and the detailed
# router's first pass ended with 11,438 markers, 6,217 of them on M2 and
# most of those end-of-line keep-outs and shorts; the bank had the same
# pattern until its lower layers kept more room for pin access. With M2 at
# 0.7 and M4 at 0.25, global routing (run 14) ended with one gcell over on
# M4, in the north band at the park bus (12 wires for 11 tracks), so M4,
# the band's main horizontal layer at 35% of its tracks, keeps less spare.
set layer_adjustments    {M2 0.7 M3 0.5 M4 0.15 M5 0.2 M6 0.2 M7 0.2}
set clock_layers         M4-M7

# The top's long band wires (the reset gating, the park and release buses)
# went mostly to M4. Resistance-aware layer assignment took the run 15
# clock tree database from -575.3 to -83.7 ps of setup at SS at global
# routing, before repair, and its total from -18.9 to -1.6 ns.
set global_route_args    {-resistance_aware}

# Global routing repair put a long-wire buffer over a bank (run 14), which
# the legalizer's default reach of 27 um could not bring to a row: the
# banks are 113.4 x 86.4 um, so a buffer at a bank's centre is 57 um from
# the nearest channel row and 43 um from the bands. Reach in um, x and y.
set detailed_placement_reach {60 60}
set route_iterations     20

# ============================================================================
# Reports
# ============================================================================

# Worst paths of each boundary and loop, by title
set report_paths {
  "Collector loop: bank wake_valid to wake_pop"    {-from [get_pins u_bank*/wake_valid] -to [get_pins u_bank*/wake_pop]}
  "Park bus to the banks"                          {-to [get_pins {u_bank*/park_valid u_bank*/park_data[*]}]}
  "Release bus to the banks"                       {-to [get_pins -filter "direction == input" u_bank*/rel_*]}
  "Bank outputs to top registers"                  {-from [get_cells u_bank*]}
  "Wait, wake and release ports"                   {-from [get_ports {wait* wake* release*}]}
  "Register to register"                           {-from [all_registers -clock_pins] -to [all_registers -data_pins]}
}

# ============================================================================
# Hold repair
# ============================================================================

# Hold repair buffers a miss at the first driver of its path, so a wait or
# release input whose port register needs hold delay got the delay cells on
# the port's own net, ahead of the bank hash logic, and those took 142 ps
# of the 661 ps that the port budget leaves the skid's ready at SS (run 20
# trial, 316 ps with three cells in run 19). Put on the port register's own
# data pin instead (run 20), they also delayed every other path into that
# register: the core reset reached the wait router's entry_fresh flops
# through two such cells (159 ps at SS) and missed setup by 47.9 ps.
#
# Each port register's hold miss at FF therefore takes its delay cells at
# the one cell input along its shortest path from the port that has the
# most setup slack at SS. A delay there lengthens only the paths through
# that input, and the setup slack of the input bounds each of them; the
# register's data pin is one of the candidates, and never has more slack
# than the inputs ahead of it.
#
# Each delay cell is listed with its delay at FF and at SS, in ps. The SS
# figures are those read on routed paths: a trial at the clock tree and
# global routing stages with the former figures (58, 44, 32 and 21 ps) put
# three cells on the wake port 1 ready path for an estimated 160 ps, which
# took 231 ps at SS (82.5, 81.5 and 67.2 ps), and the path missed setup by
# 55.9 ps at global routing.
set input_hold_cells {HB4xp67_ASAP7_75t_L 33 82 HB3xp67_ASAP7_75t_L 24 67 HB2xp67_ASAP7_75t_L 17 46 HB1xp67_ASAP7_75t_L 11 30}
set input_hold_ports {wait*_valid wait*_data[*] release*_valid release*_data[*] wake*_ready}
set input_hold_setup_reserve 30.0

proc repair_input_hold {margin} {
  global input_hold_cells input_hold_ports input_hold_setup_reserve
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Path ends go stale at the next timing query, so each miss's endpoint,
  # slack and cell inputs along its path are taken first
  set misses {}
  foreach path [find_timing_paths -path_delay min -from [get_ports $input_hold_ports] -scenes FF \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set inputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend inputs [get_full_name $pin]
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $inputs]
  }

  # Delay at FF already added ahead of each input by this procedure
  array set added {}
  set repaired 0
  set skipped 0
  set index 0
  set inserted 0
  set at_data_pin 0
  foreach miss $misses {
    lassign $miss endpoint slack inputs
    set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }

    # Delay cells for the miss at FF, largest first, less what an earlier
    # miss put on this path
    set need [expr {$margin - $slack}]
    foreach input $inputs {
      if {[info exists added($input)]} {
        set need [expr {$need - $added($input)}]
      }
    }
    set cells {}
    set hold_gain 0.0
    set setup_cost 0.0
    while {$need > 3.0} {
      set chosen [lrange $input_hold_cells end-2 end]
      foreach {cell fast slow} $input_hold_cells {
        if {$fast <= $need + 5.0} {
          set chosen [list $cell $fast $slow]
          break
        }
      }
      lassign $chosen cell fast slow
      lappend cells $cell
      set need [expr {$need - $fast}]
      set hold_gain [expr {$hold_gain + $fast}]
      set setup_cost [expr {$setup_cost + $slow}]
    }
    if {[llength $cells] == 0} {
      continue
    }

    # The input with the most setup slack; on a tie the later one, whose
    # fan-out is smaller
    set best ""
    set best_setup -1e9
    foreach input $inputs {
      set pin [get_pins $input]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq "" || [[[$db_pin getInst] getMaster] isBlock]} {
        continue
      }
      if {[$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && $setup >= $best_setup} {
        set best $input
        set best_setup $setup
      }
    }
    if {$best eq "" || $best_setup - $setup_cost < $input_hold_setup_reserve} {
      incr skipped
      continue
    }
    if {$best eq $endpoint} {
      incr at_data_pin
    }
    set pin [get_pins $best]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    foreach cell $cells {
      while {[$block findInst input_hold_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name input_hold_$index -net_name input_hold_net_$index
      incr index
      incr inserted
    }
    if {[info exists added($best)]} {
      set added($best) [expr {$added($best) + $hold_gain}]
    } else {
      set added($best) $hold_gain
    }
    incr repaired
  }
  puts "repair_input_hold: $repaired port registers took $inserted delay cells, $at_data_pin of them at the register's data pin, $skipped left to hold repair for their setup slack"
}
