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

set slew_buffers {}
if {[llength $slew_loads]} {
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
    insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -load_pins [list $pin_name] \
      -location [list $x $y] -buffer_name slew_repair_$index -net_name slew_repair_net_$index
    # The tool may number the names it is given, so the buffer is found
    # as the load's new driver
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend slew_buffers [$candidate getInst]
      }
    }
    incr index
  }

  # Only the new buffers move in legalisation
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
  foreach inst $slew_buffers {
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
  lassign [free_pin_access_nets $slew_buffers] off_access crossing
  puts "finish: [llength $slew_buffers] slew buffers, [llength $nets] nets routed again, $off_access off their access points, $crossing crossing a new pin"
  detailed_route -output_drc $reports/finish_drc.rpt -verbose 1 -droute_end_iter $route_iterations
}
puts "finish: [llength $slew_buffers] slew buffers"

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
