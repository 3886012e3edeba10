# ============================================================================
# sfe_bank.sdc : bank partition constraints for func and shift
# ============================================================================

# The flow itself runs in func without holding scan_en, so that design
# repair buffers the scan enable and hold repair also sees shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
  set scan_free 1
}
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 1111.0
}

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Mode: scan_en selects shift in every scan flop and opens every clock gate
# In func scan_en is held at 0. In shift it is left free, so that its paths
# to every scan flop's select and every clock gate's test enable are timed
# at the shift clock, with the tester's input delay below.
if {![info exists scan_free]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # In the flow scan_en stays free for design and hold repair. Its setup
  # paths are timed only in shift, at sign-off, since the flow runs at the
  # core clock's period. The views stage sets scan_setup_arcs and keeps them:
  # a timing model has no setup arc for an input whose setup is false-pathed,
  # and the level above times scan_en in shift through that arc.
  if {!([info exists ::scan_setup_arcs] && $::scan_setup_arcs)} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

# The views stage sets ideal_drivers, because write_timing_model would
# count the driver's delay into every arc of the bank's timing model.
if {!([info exists ::ideal_drivers] && $::ideal_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Ports on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {

  # North edge: park bus from the top's band registers
  set_input_delay {*}$outside -max [expr {0.52 * $period}] [get_ports {park_valid park_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {park_valid park_data[*]}]
  set_output_delay {*}$outside -max [expr {0.72 * $period}] [get_ports {park_credit[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {park_credit[*]}]

  # North edge: collector loop, which crosses the top in one cycle
  set_input_delay {*}$outside -max [expr {0.83 * $period}] [get_ports wake_pop]
  # wake_pop holds for 0.06 T in the top, whose share of the loop has the
  # setup slack for it, since the wake head is clocked after the mean arrival
  set_input_delay {*}$outside -min [expr {0.06 * $period}] [get_ports wake_pop]
  set_output_delay {*}$outside -max [expr {0.83 * $period}] [get_ports {wake_valid wake_queue[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {wake_valid wake_queue[*]}]

  # North edge: counters
  set_output_delay {*}$outside -max [expr {0.72 * $period}] [get_ports {stat_*}]
  set_output_delay {*}$outside -min 0 [get_ports {stat_*}]

  # North edge: reset and scan, shared evenly with the top
  set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
  set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

  # South edge: release bus from the top's band registers
  set release [get_ports {rel_valid rel_addr[*] rel_bucket[*] rel_value[*] rel_seq[*]}]
  set_input_delay {*}$outside -max [expr {0.52 * $period}] $release
  set_input_delay {*}$outside -min 0 $release
  set_output_delay {*}$outside -max [expr {0.72 * $period}] [get_ports rel_credit]
  set_output_delay {*}$outside -min 0 [get_ports rel_credit]

} else {

  # Every port in shift
  set_input_delay {*}$outside -max [expr {0.30 * $period}] [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  # The wake head's data pins stay timed in shift, and the top holds
  # wake_pop for the same 67 ps as in func, since the path is the same.
  set_input_delay {*}$outside -min 66.7 [get_ports wake_pop]
  set_output_delay {*}$outside -max [expr {0.30 * $period}] [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]

}
