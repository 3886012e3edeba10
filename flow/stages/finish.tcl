# ============================================================================
# finish.tcl : filler cells, supply connections and hand-off files
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

# The eco database is extracted in a session of its own, as in the eco stage,
# since an extraction in this session would break the detailed route below
set ::env(EXTRACT_STAGE) 5_eco
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  -log $out/logs/finish_extract.log flow/stages/eco_extract.tcl >@ stdout 2>@ stderr

read_db $out/5_eco.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_layer_parasitics
set_flow_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/5_eco.spef
}
read_sdc constraints/$design.sdc

# ============================================================================
# Slew repair
# ============================================================================

# The eco stage only sizes cells, so a long net between two repair buffers
# can still break the slew limit on its extracted wires (run 31: 344 ps
# against 320 ps at wire17272/A, fed over 122 um). Each such load gets a
# buffer halfway along its net, and only the nets of the new buffers are
# routed again.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set slew_report [sta::redirect_string_end]
set slew_loads {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] && [get_property $pin direction] eq "input"} {
      lappend slew_loads $pin_name
    } else {
      puts "finish: slew miss at $pin_name is not a cell input, left as it is"
    }
  }
}

# ============================================================================
# Hold repair
# ============================================================================

# The eco stage repairs hold before it routes, on the parasitics of the
# route stage and estimates for its new nets, so a clock net that it routes
# again can still move a register's clock by tens of ps (run 32b: the copy
# of the leaf buffer wire17506 took 141 ps at FF over a 190 um feed, and
# five scan inputs of the release router missed hold by up to 40.1 ps on
# the eco database's own extraction). A level that sets finish_hold_margin
# (ps, in flow/<level>/finish.tcl) has each endpoint under that margin at FF
# take delay cells at its own data pin, so that only paths into that pin
# grow; the pin's setup slack at SS must keep finish_hold_setup_reserve
# after the cells' SS delay, or the miss is left and reported. The cells
# are listed with their delay at FF and SS in ps, as read on routed paths
# of this design. The miss is read here, before any buffer of this stage
# is placed; a slew buffer on a clock net below only shortens the wire to
# the late leaf and moves its registers' clocks earlier, which adds to the
# hold slack at their pins.
if {[file exists flow/$design/finish.tcl]} {
  source flow/$design/finish.tcl
}
set finish_hold_cells {HB4xp67_ASAP7_75t_L 33 82 HB3xp67_ASAP7_75t_L 24 67 HB2xp67_ASAP7_75t_L 17 46 HB1xp67_ASAP7_75t_L 11 30}
set finish_hold_setup_reserve 30.0
set hold_repairs {}
if {[info exists finish_hold_margin]} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $finish_hold_margin -sort_by_slack] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach miss $misses {
    lassign $miss endpoint slack
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} {
      puts [format "finish: hold slack %.1f ps at port %s left as it is" $slack $endpoint]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      puts [format "finish: hold slack %.1f ps at %s, not a register of this level, left as it is" $slack $endpoint]
      continue
    }
    set need [expr {$finish_hold_margin - $slack}]
    set cells {}
    set hold_gain 0.0
    set setup_cost 0.0
    while {$need > 0.0} {
      set chosen [lrange $finish_hold_cells end-2 end]
      foreach {cell fast slow} $finish_hold_cells {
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
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup - $setup_cost < $finish_hold_setup_reserve} {
      puts [format "finish: hold slack %.1f ps at %s left as it is: setup slack %s ps at SS, %.0f ps of delay cells" \
        $slack $endpoint $setup $setup_cost]
      continue
    }
    puts [format "finish: hold slack %.1f ps at %s takes %s (%.0f ps at FF, %.0f ps at SS against %.1f ps of setup slack)" \
      $slack $endpoint $cells $hold_gain $setup_cost $setup]
    lappend hold_repairs [list $endpoint $cells]
  }
}

set slew_buffers {}
set hold_buffers {}
if {[llength $slew_loads] || [llength $hold_repairs]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  foreach pin_name $slew_loads {
    set iterm [$block findITerm $pin_name]
    set net   [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      puts "finish: slew miss at $pin_name has no cell driver, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    puts [format "finish: slew miss at %s, buffer at (%.1f, %.1f) on %s" $pin_name $x $y [$net getName]]
    # On a clock net the buffer is the clock tree's own, and its new net
    # stays a clock net, routed on the clock layers
    set clock_net [expr {[$net getSigType] eq "CLOCK"}]
    set buffer_cell [expr {$clock_net ? "BUFx12f_ASAP7_75t_SL" : "BUFx10_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin_name] \
      -location [list $x $y] -buffer_name slew_repair_$index -net_name slew_repair_net_$index
    if {$clock_net} {
      [$iterm getNet] setSigType CLOCK
    }
    # The tool may number the names it is given, so the buffer is found
    # as the load's new driver
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend slew_buffers [$candidate getInst]
      }
    }
    incr index
  }

  # Delay cells of the hold repair, at the endpoint's own pin
  set index 0
  foreach repair $hold_repairs {
    lassign $repair endpoint cells
    set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
    lassign [$iterm getAvgXY] found x y
    foreach cell $cells {
      while {[$block findInst finish_hold_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name finish_hold_$index -net_name finish_hold_net_$index
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend hold_buffers [$candidate getInst]
        }
      }
      incr index
    }
  }

  # Only the new cells move in legalisation
  set reach_args {}
  if {[info exists detailed_placement_reach]} {
    set reach_args [list -max_displacement $detailed_placement_reach]
  }
  adopt_region_cells
  detailed_placement {*}$reach_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Both nets of each new buffer are routed again
  set nets {}
  foreach inst [concat $slew_buffers $hold_buffers] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  source flow/eco/pin_access.tcl
  lassign [free_pin_access_nets [concat $slew_buffers $hold_buffers]] off_access crossing
  puts "finish: [llength $slew_buffers] slew buffers, [llength $hold_buffers] hold delay cells, [llength $nets] nets routed again, $off_access off their access points, $crossing crossing a new pin"
  detailed_route -output_drc $reports/finish_drc.rpt -verbose 1 -droute_end_iter $route_iterations
}
puts "finish: [llength $slew_buffers] slew buffers, [llength $hold_buffers] hold delay cells"

# Cells that a level lists in finish_cell_swaps (flow/<level>/finish.tcl)
# take a master of the same outline and pins, with no new wire
if {[info exists finish_cell_swaps]} {
  foreach {name master} $finish_cell_swaps {
    set inst [$block findInst $name]
    set new  [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "finish: no cell $name or no master $master to swap"
    }
    puts "finish: $name from [[$inst getMaster] getName] to $master"
    $inst swapMaster $new
  }
}

# ============================================================================
# Filler cells
# ============================================================================

# Every row is filled, as the layout rules need continuous wells and
# implants. Only plain fillers go in after routing, because decap cells
# carry first-metal shapes that can break spacing to the routed wires.
# Each threshold voltage has fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ============================================================================
# Hand-off files
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc

# ============================================================================
# Reports
# ============================================================================

read_extracted_parasitics
report_stage final
report_clock_tree final
