# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

set database $::env(SDC_DB)
set spef     $::env(SDC_SPEF)
set mode     $::env(SDC_MODE)
set prefix   $::env(SDC_PREFIX)

set corners {SS TT FF}
read_db $database
read_libraries $corners
set_layer_parasitics
foreach corner $corners {
  read_spef -corner $corner $spef
}

# The parasitics come before the constraints, since the port budgets count
# from the mean clock arrival at the registers, which needs the wires.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# ============================================================================
# Reference registers
# ============================================================================

# The constraints count each port delay from the clock arrival at the
# register nearest the mean arrival, early for -min and late for -max.
# Sign-off times each corner in a session of its own, so the register is
# chosen for each corner here as well, with the procedures that the
# constraints source. The arrival moves by a hundred ps or more between SS
# and FF, far beyond any hold margin, so each corner gets its own file.
set references {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] name pins means
  foreach corner $corners {
    set ranked {}
    dict for {pin times} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      set offset [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
      lappend ranked [list $offset [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
    set vertex [lindex [$pin vertices] 0]
    set early [dict get [::clock_arrival::edges $vertex rise min] [list $name $corner rise]]
    set late  [dict get [::clock_arrival::edges $vertex rise max] [list $name $corner rise]]
    dict set references $name $corner [list $label \
      [sta::time_sta_ui [dict get $means $corner]] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
}

# ============================================================================
# Constraints as the timer holds them
# ============================================================================

set scratch $prefix.raw
write_sdc -no_timestamp -digits 4 $scratch
set channel [open $scratch]
set raw [read $channel]
close $channel
file delete $scratch

# Continued lines are joined and repeated lines dropped
set raw [string map [list "\\\n" " "] $raw]
set lines {}
set seen [dict create]
foreach line [split $raw "\n"] {
  regsub -all {\s+} [string trim $line] " " line
  if {$line eq "" || [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend lines $line
}

# The timer leaves out the reference pin's arrival where a
# set_max_delay -ignore_clock_latency bounds the path to an output (the
# scan outputs in func), so the -max delay of such an output keeps its
# value. The -min delay and every input count the arrival as usual.
set bounded_outputs {}
foreach line $lines {
  if {[regexp {^set_max_delay .*-ignore_clock_latency.* -to (.*)$} $line -> targets]} {
    lappend bounded_outputs {*}[regexp -all -inline {get_ports \{[^\}]*\}} $targets]
  }
}

# A port delay taken off its reference pin, at one corner
proc resolve {line corner} {
  global references bounded_outputs
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)(.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
  if {![regexp $pattern $line -> command value clock side middle ports]} {
    if {[string match *-reference_pin* $line]} {
      error "handoff_sdc: reference pin left in: $line"
    }
    return $line
  }
  lassign [dict get $references $clock $corner] pin mean early late
  set latency [expr {$side eq "-max" ? $late : $early}]
  if {$command eq "set_output_delay" && $side eq "-max"
      && [regexp {get_ports \{[^\}]*\}} $ports port] && $port in $bounded_outputs} {
    set latency 0.0
  }
  if {$command eq "set_input_delay"} {
    set value [expr {$value + $latency}]
  } else {
    set value [expr {$value - $latency}]
  }
  return [format "%s %.1f -clock \[get_clocks \{%s\}\] %s%s%s" $command $value $clock $side $middle $ports]
}

# ============================================================================
# Stand-alone files
# ============================================================================

# Commands that differ only in their ports become one command, and every
# command goes to its section
set sections {
  clocks      {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock set_clock_groups}
  mode        {set_case_analysis}
  derates     {set_timing_derate}
  environment {set_driving_cell set_load set_input_transition}
  ports       {set_input_delay set_output_delay}
  exceptions  {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}
  rules       {set_max_transition set_max_capacitance set_max_fanout}
}
set titles {
  clocks      "Clocks"
  mode        "Mode"
  derates     "Derates"
  environment "Drivers and loads"
  ports       "Port delays"
  exceptions  "Exceptions"
  rules       "Design rules"
}
set notes {
  mode        "scan_en selects shift in every scan flop and opens every clock gate"
  exceptions  "The scan ports carry no function in func, so their paths are bounded by the\n# 10 ns shift period instead of the core clock's. Their hold stays timed."
}
set rule [string repeat = 76]

foreach corner $corners {
  set groups [dict create]
  set found [dict create]
  foreach line $lines {
    set line [resolve $line $corner]
    if {[string match #* $line] || [string match current_design* $line]} {
      continue
    }
    set command [lindex [split $line] 0]
    set section ""
    foreach {name commands} $sections {
      if {$command in $commands} {
        set section $name
      }
    }
    if {$section eq ""} {
      error "handoff_sdc: no section for $line"
    }
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell) (.*) \[get_ports \{([^\}]*)\}\]$} $line -> command options port]} {
      set key "$command $options"
      if {![dict exists $groups $key]} {
        dict lappend found $section [list group $key]
      }
      dict lappend groups $key $port
    } else {
      dict lappend found $section [list line $line]
    }
  }

  set target ${prefix}_$corner.sdc
  set channel [open $target w]
  puts $channel "# $rule"
  puts $channel "# [file tail $target] : $design in $mode at $corner, stand-alone"
  puts $channel "# $rule"
  puts $channel ""
  puts $channel "# Written from constraints/$design.sdc on $database."
  puts $channel "# Port delays count from the clock arrival at the register nearest the"
  puts $channel "# mean arrival at $corner, early for -min and late for -max, and are given"
  puts $channel "# as numbers. An output that a set_max_delay -ignore_clock_latency bounds"
  puts $channel "# keeps its -max delay as written, since the timer leaves the arrival out"
  puts $channel "# there. The file serves the $corner Liberty and parasitics only."
  puts $channel "#"
  puts $channel [format "#   %-8s %-44s %7s %7s %7s" clock "reference register" mean early late]
  dict for {clock times} $references {
    lassign [dict get $times $corner] pin mean early late
    puts $channel [format "#   %-8s %-44s %7.1f %7.1f %7.1f" $clock $pin $mean $early $late]
  }
  puts $channel ""
  puts $channel "current_design $design"
  set commands 0
  foreach {section title} $titles {
    if {![dict exists $found $section]} {
      continue
    }
    puts $channel ""
    puts $channel "# $rule"
    puts $channel "# $title"
    puts $channel "# $rule"
    puts $channel ""
    if {$section eq "exceptions" && [llength [lsearch -all -inline -not [dict get $found $section] *scan_*]]} {
      puts $channel "# Exceptions of constraints/$design.sdc, whose comments give the reasons"
    } elseif {[dict exists $notes $section]} {
      puts $channel "# [dict get $notes $section]"
    }
    foreach entry [dict get $found $section] {
      lassign $entry kind text
      incr commands
      if {$kind eq "line"} {
        puts $channel $text
        continue
      }
      puts $channel "$text \[get_ports \{\\"
      foreach port [lsort -dictionary [dict get $groups $text]] {
        puts $channel "  $port \\"
      }
      puts $channel "\}\]"
    }
  }
  close $channel
  puts "handoff_sdc: $commands commands, wrote $target"
}

dict for {clock times} $references {
  dict for {corner reference} $times {
    puts [format "handoff_sdc: %s at %s from %s, mean %.1f, early %.1f, late %.1f ps" $clock $corner {*}$reference]
  }
}
