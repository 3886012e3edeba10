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

# Cells that no stage may add: the platform's list, and every flop or latch
# without a scan twin
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHLx* DLLx*}
}

# Cells that placement or repair left inside a region join its group. The
# legalizer keeps every other cell out of a region, so port and repair
# buffers placed there would otherwise stop detailed placement.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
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
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
    puts "adopt_region_cells: $adopted cells join [$group getName]"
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

# Standard cells by threshold voltage, taps and fill left out
proc report_vt_mix {} {
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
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
