# ============================================================================
# flow.tcl : platform loading and stage reports
# ============================================================================

set design   $::env(DESIGN)
set out      $::env(BUILD)/$design
set platform $::env(PLATFORM_DIR)
set reports  $out/reports

# ============================================================================
# Platform
# ============================================================================

# Liberty files of one corner (SS, TT or FF), LVT first
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Technology, cells, SRAMs and hardened blocks, for a session that starts
# from a netlist
proc read_lefs {} {
  global platform macros blocks
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $::env(BUILD)/$block/views/$block.lef
  }
}

# Liberty of cells, SRAMs and hardened blocks for each corner
proc read_libraries {corners} {
  global platform macros blocks
  source $platform/liberty_suppressions.tcl

  # The SRAMs have one view, which is read again for every corner
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
      read_liberty -corner $corner $::env(BUILD)/$block/views/${block}_$corner.lib
    }
  }
}

# Wire parasitics of the platform. M8 and M9 carry only the supply mesh, but
# the platform gives them no resistance, which stops the supply analysis.
proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Cells that no stage may add: the platform's list, clock gates, and every
# flop or latch without a scan twin. The rising-edge scan flops stay free,
# so that repair can size the registers of port paths.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASR* DHLx* DLLx*}
}

# Hold repair with the LVT delay cells freed. Each delay cell adds more
# delay than a buffer, so a miss needs fewer cells and fewer crowd the
# pins, which matters most in front of the SRAMs. The cells
# are barred again for every later repair. A repair that reaches the buffer
# limit (RSZ-0060) leaves the rest of the misses in the database, which the
# stage report then shows, so the stage goes on and says so.
proc repair_hold {margin percent} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set failed [catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]
  set_flow_dont_use
  if {$failed} {
    puts "repair_hold: hold repair stopped early, misses remain: $message"
  }
}

# Hold delay cells lengthen setup paths too: at the top's global routing
# stage of run 20 the setup slack went from +0.0 ps after setup repair to
# -22.5 ps after hold repair, and routing took it to -47.9 ps. Setup is
# repaired again once the hold cells stand, by sizing and buffering only,
# since removing a buffer could take out a hold cell, and hold is then
# repaired again for what the sizing took.
proc repair_setup_after_hold {} {
  global setup_margin hold_margin
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
  repair_hold $hold_margin 20
}

# Cells that placement or repair left inside a region join its group. The
# legalizer keeps every other cell out of a region, so port and repair
# buffers placed there would otherwise stop detailed placement. A cell west
# or south of the core, such as a clock buffer at a pin, counts at the core
# edge, because its nearest rows may lie in the region.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set adopted 0
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        set x [expr {max($x, [$core xMin])}]
        set y [expr {max($y, [$core yMin])}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
    puts "adopt_region_cells: $adopted cells join [$group getName]"
  }
}

# Extract the routed wires with the platform's rules, write them as SPEF and
# read them back for every corner. Read once, the file would annotate only
# the first corner, and hold at FF would be off.
proc read_extracted_parasitics {} {
  global platform out design
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $out/$design.spef
  }
}

# ============================================================================
# Clock tree
# ============================================================================

# Take the clock pins of every instance of the given masters off their nets,
# and return each pin with its net
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "detach_clock_pins: [llength $detached] pins"
  return $detached
}

# Give each detached pin a clock buffer of its own beside it, fed from the
# nearest leaf net of its old net's tree. A leaf is a net of that tree that
# clocks a register, reached through clock buffers alone, so gated branches
# are never chosen. An SRAM clock pin loads 25 fF, many times a register's
# clock pin: hung on a leaf directly, the link SRAM's two pins slowed their
# leaf by 78 ps at SS, and with it the registers on that leaf, and the SRAM
# was clocked 130 ps after the mean arrival.
proc attach_clock_pins {detached buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer]
  if {$buffer_master eq "NULL"} {
    error "attach_clock_pins: no master $buffer"
  }
  set count 0
  foreach entry $detached {
    lassign $entry iterm root
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        # The buffers that this procedure adds are no leaves: hung on the
        # write clock pin's new buffer, the link SRAM's read clock came two
        # buffers after its leaf, 28 ps after the write clock at SS.
        if {[string match clock_sram_* [[$sink getInst] getName]]} {
          continue
        }
        set master [[$sink getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          if {$net ni $leaves} {
            lappend leaves $net
          }
        } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
          foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance inf
    foreach leaf $leaves {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # The buffer stands west of the pin, outside the SRAM's halo, and is fed
    # from the leaf net, so the SRAM is clocked one buffer after the leaf's
    # registers. Fed from the net above the leaf, the SRAMs came 20 to 30 ps
    # earlier, and the release bucket's path into the waiter SRAMs' address
    # missed setup by 22 ps after the tree.
    set feed $best
    set name clock_sram_$count
    incr count
    set inst [odb::dbInst_create $block $buffer_master $name]
    set box [[$iterm getInst] getBBox]
    set buffer_x [expr {[$box xMin] - round(2.5 * $dbu)}]
    $inst setLocation $buffer_x [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $iterm connect $net
    puts "attach_clock_pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] by $name on [$feed getName]"
  }
}

# Useful skew: the clock pins of the registers that match patterns get one
# more buffer after their leaf, one for each leaf net, at the centre of
# their pins. The tree builder ignores set_clock_latency on pins, so the
# skew is built into the tree once it stands.
proc delay_clock_pins {patterns buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set by_net {}
  foreach pin [get_pins -of_objects [get_cells $patterns] -filter "is_clock==1"] {
    set net [get_full_name [get_nets -of_objects $pin]]
    lappend by_net($net) $pin
  }
  set count 0
  foreach net [lsort [array names by_net]] {
    set pins $by_net($net)
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins] / double($dbu)}]
    set y [expr {$sum_y / [llength $pins] / double($dbu)}]
    # insert_buffer appends a number to the names that it is given
    set inserted [insert_buffer -buffer_cell $buffer -load_pins $pins -net [get_nets $net] \
      -location [list $x $y] -buffer_name clock_skew_$count -net_name clock_skew_${count}_clk]
    set name [get_full_name $inserted]
    [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
    puts "delay_clock_pins: [llength $pins] clock pins on $net by $name"
    incr count
  }
  if {$count == 0} {
    error "delay_clock_pins: no clock pin matches $patterns"
  }
}

# ============================================================================
# Reports
# ============================================================================

# Timing, design rules and area, written to the stage's report
proc report_stage {stage} {
  global reports report_paths
  set file $reports/$stage.rpt
  set sections {
    "Worst setup paths at SS"   {report_checks -path_delay max -group_path_count 10 -scenes SS -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    "Setup endpoints at SS"     {report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -scenes SS -format end -digits 1}
    "Worst hold paths at FF"    {report_checks -path_delay min -group_path_count 5 -scenes FF -digits 1}
    "Worst setup slack"         {report_worst_slack -max -digits 1}
    "Total negative slack"      {report_tns -max -digits 1}
    "Worst hold slack"          {report_worst_slack -min -digits 1}
    "Design rule violations"    {puts "slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"}
    "Slew, capacitance, fanout" {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
    "Area"                      {report_design_area}
    "Threshold voltage"         {report_vt_mix}
    "Cells"                     {report_cell_usage -verbose}
  }
  foreach {title paths} $report_paths {
    lappend sections "$title, endpoints at SS" \
      "report_checks $paths -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -format end -digits 1"
    lappend sections "$title, worst path at SS" \
      "report_checks $paths -path_delay max -scenes SS -fields {fanout} -digits 1"
  }
  file delete $file
  foreach {title command} $sections {
    set channel [open $file a]
    puts $channel "# ============================================================================"
    puts $channel "# $title"
    puts $channel "# ============================================================================"
    close $channel
    tee -file $file -append -quiet [list eval $command]
  }
  puts "report_stage: wrote $file"
}

# Standard cells by threshold voltage, taps, decap and fill left out
proc report_vt_mix {} {
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {vt count} $counts {
    puts [format "%-4s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# Skew and insertion delay at every corner, written to the stage's clock
# report
proc report_clock_tree {stage} {
  global reports
  set file $reports/${stage}_clock.rpt
  file delete $file
  foreach name [sta::scenes] {
    tee -file $file -append -quiet [list report_clock_skew -setup -scenes $name -digits 1]
    tee -file $file -append -quiet [list report_clock_latency -scenes $name -digits 1]
  }
  tee -file $file -append -quiet [list report_cts]
  puts "report_clock_tree: wrote $file"
}
