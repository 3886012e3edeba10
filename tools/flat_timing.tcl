# ============================================================================
# flat_timing.tcl : sfe timed flat with eight banks in sta
# ============================================================================

set corner   $::env(CORNER)
set views    $::env(VIEWS)
set sdc      $::env(CHECK_SDC)
set report   $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set skew_limit 100.0

proc fail_now {message} {
  global corner
  puts "FLAT TIMING FAIL $corner: $message"
  exit 1
}

foreach file [list $views/sfe.v $views/sfe_bank.v $views/sfe.spef $views/sfe_bank.spef \
                $views/sfe.parasitics $views/sfe_bank.parasitics $sdc] {
  if {![file exists $file]} {
    fail_now "no $file"
  }
}

# ============================================================================
# Libraries of one corner
# ============================================================================

# Timing groups from output ports, which the kit has on some cells
suppress_msg 1212

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] {
      read_liberty $file
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have one typical view for every corner
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The bank's Liberty view is never read, so every u_bankN links to the
# bank's own netlist.
read_verilog $views/sfe.v
read_verilog $views/sfe_bank.v
if {[catch {link_design -no_black_boxes sfe} message] || [llength [get_cells -quiet u_bank7]] == 0} {
  fail_now "the netlists do not link"
}

# The extraction rules hold one RC corner, so every corner reads the same
# SPEF. A bank's SPEF is read once for each of its eight copies.
read_spef $views/sfe.spef
for {set bank 0} {$bank < 8} {incr bank} {
  read_spef -path u_bank$bank $views/sfe_bank.spef
}

set sources {}
foreach level {sfe sfe_bank} {
  set channel [open $views/$level.parasitics]
  lappend sources [string trim [read $channel]]
  close $channel
}
set extracted [expr {$sources eq {extracted extracted}}]

# ============================================================================
# Constraints
# ============================================================================

# Clocks propagate only through a built tree. With placement estimates the
# clock nets are still unbuffered, so clocks stay ideal there.
set ::SIGNOFF_MODE func
set ::clock_tree_built $extracted
read_sdc $sdc

# The SRAMs have a typical view only, so they get twice the cell derate,
# as in the bank's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Setup and hold
# ============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Every register and SRAM clock pin of clk, both levels. Clock gates are
# left out, since their clock pins sit ahead of the leaves they drive.
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail_now "no register clock pins of clk"
}

# Arrivals through an unbuffered clock net mean nothing, so the figures
# are taken only from a built tree.
set skew ""
if {$extracted} {
  set late_min  1e9
  set late_max  -1e9
  set early_min 1e9
  set early_max -1e9
  foreach pin $sinks {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      fail_now "no clock arrival at [get_full_name $pin]"
    }
    if {$late < $late_min} {
      set late_min $late
      set first_sink [get_full_name $pin]
    }
    if {$late > $late_max} {
      set late_max $late
      set last_sink [get_full_name $pin]
    }
    set early_min [expr {min($early_min, $early)}]
    set early_max [expr {max($early_max, $early)}]
  }
  set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel "Flat timing of sfe at $corner, parasitics $sources, clocks [expr {$extracted ? {propagated} : {ideal}}]"
close $channel
set sections {
  "Worst setup paths"  {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  "Worst hold paths"   {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
  "Setup endpoints"    {report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1}
  "Hold endpoints"     {report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1}
}
if {$extracted} {
  lappend sections "Clock latency" {report_clock_latency -digits 1}
}
foreach {title command} $sections {
  set channel [open $report a]
  puts $channel "# ============================================================================"
  puts $channel "# $title"
  puts $channel "# ============================================================================"
  close $channel
  sta::redirect_file_append_begin $report
  eval $command
  sta::redirect_file_end
}

puts [format "corner             %s" $corner]
puts [format "parasitics         %s" $sources]
puts [format "clocks             %s" [expr {$extracted ? "propagated" : "ideal"}]]
puts [format "setup WNS          %8.1f ps" $setup_wns]
puts [format "setup TNS          %8.1f ps" $setup_tns]
puts [format "hold WNS           %8.1f ps" $hold_wns]
puts [format "hold TNS           %8.1f ps" $hold_tns]
puts [format "clk sinks          %8d" [llength $sinks]]
if {$extracted} {
  puts [format "clk insertion      %8.1f to %.1f ps late, %.1f to %.1f ps early" $late_min $late_max $early_min $early_max]
  puts [format "clk skew           %8.1f ps (%s to %s)" $skew $first_sink $last_sink]
} else {
  puts "clk insertion      not measured, ideal clocks"
  puts "clk skew           not measured, ideal clocks"
}

# ============================================================================
# Result
# ============================================================================

# Setup is judged at SS, hold at SS and FF, skew at every corner. Without
# extracted parasitics and a clock tree the run is only a trial, so it fails.
set failures {}
if {$corner eq "SS" && $setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$corner in {SS FF} && $hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
if {!$extracted} {
  lappend failures "skew not measured with ideal clocks" "parasitics not extracted"
} elseif {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $failures]} {
  fail_now [join $failures ", "]
}
puts [format "FLAT TIMING PASS %s: setup %.1f ps, hold %.1f ps, skew %.1f ps" $corner $setup_wns $hold_wns $skew]
