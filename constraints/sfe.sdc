# ============================================================================
# sfe.sdc : top level constraints for func and shift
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
  set period     10000.0
  set reg_period 10000.0
} else {
  set period     1111.0
  set reg_period 2222.0
}

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $period [get_ports clk]

# ============================================================================
# Clock reg_clk
# ============================================================================

# reg_clk is divided from clk outside the block and arrives phase aligned,
# its rising edges on every second rising edge of clk. Both clocks start at
# zero, so every crossing between them is a timed synchronous path.
create_clock -name reg_clk -period $reg_period -waveform [list 0 [expr {$reg_period / 2}]] [get_ports reg_clk]

# ============================================================================
# Both clocks
# ============================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# ============================================================================
# Drivers and loads
# ============================================================================

if {!([info exists ::ideal_drivers] && $::ideal_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set wait_in     [get_ports {wait*_valid wait*_data[*]}]
set wait_out    [get_ports {wait*_ready}]
set wake_in     [get_ports {wake*_ready}]
set wake_out    [get_ports {wake*_valid wake*_data[*]}]
set release_in  [get_ports {release*_valid release*_data[*]}]
set release_out [get_ports {release*_ready}]
set reg_in      [get_ports {reg_rst_n reg_awvalid reg_awaddr[*] reg_wvalid reg_wdata[*] reg_wstrb[*] reg_bready reg_arvalid reg_araddr[*] reg_rready}]
set reg_out     [get_ports {reg_awready reg_wready reg_bvalid reg_bresp[*] reg_arready reg_rvalid reg_rdata[*] reg_rresp[*]}]
set other_in    [get_ports {rst_n scan_en scan_in[*]}]
set other_out   [get_ports {scan_out[*]}]

if {$mode eq "func"} {

  # North edge: wait channels
  set_input_delay  {*}$outside -max 450 $wait_in
  set_input_delay  {*}$outside -min 0   $wait_in
  set_output_delay {*}$outside -max 450 $wait_out
  set_output_delay {*}$outside -min 0   $wait_out

  # North edge: wake channels
  set_input_delay  {*}$outside -max 500 $wake_in
  set_input_delay  {*}$outside -min 0   $wake_in
  set_output_delay {*}$outside -max 500 $wake_out
  set_output_delay {*}$outside -min 0   $wake_out

  # South edge: release channels
  set_input_delay  {*}$outside -max 550 $release_in
  set_input_delay  {*}$outside -min 0   $release_in
  set_output_delay {*}$outside -max 550 $release_out
  set_output_delay {*}$outside -min 0   $release_out

  # West edge: register port on reg_clk
  set_input_delay  {*}$register -max 780 $reg_in
  set_input_delay  {*}$register -min 0   $reg_in
  set_output_delay {*}$register -max 780 $reg_out
  set_output_delay {*}$register -min 0   $reg_out

  # West edge: core reset and scan, half a period each way
  set_input_delay  {*}$outside -max [expr {0.50 * $period}] $other_in
  set_input_delay  {*}$outside -min 0 $other_in
  set_output_delay {*}$outside -max [expr {0.50 * $period}] $other_out
  set_output_delay {*}$outside -min 0 $other_out

  # In func scan_en is 0, so every scan flop loads its D pin, and the scan
  # inputs, which reach only SI pins here and in the banks, change no
  # state: the equivalence check proves it, since it compares the layout at
  # scan_en = 0 with the RTL, which reads no scan input. The scan outputs
  # show the last flop of each chain, which the tester reads only in shift,
  # with scan_en at 1 (interface section 3), and the RTL drives them low.
  # Both are used only in shift, whose clocks have a 10 ns period, so in
  # func their paths are bounded by that period rather than by the core
  # clock's; their hold stays timed here. The bound also covers the register
  # port's chain, whose flops are on reg_clk while its scan ports are timed
  # on clk.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out[*]}]

} else {

  # Every port in shift, each on its own clock
  set core_in  [concat $wait_in $wake_in $release_in $other_in]
  set core_out [concat $wait_out $wake_out $release_out $other_out]
  set_input_delay  {*}$outside  -max [expr {0.30 * $period}] $core_in
  set_input_delay  {*}$outside  -min 0 $core_in
  set_output_delay {*}$outside  -max [expr {0.30 * $period}] $core_out
  set_output_delay {*}$outside  -min 0 $core_out
  set_input_delay  {*}$register -max [expr {0.30 * $reg_period}] $reg_in
  set_input_delay  {*}$register -min 0 $reg_in
  set_output_delay {*}$register -max [expr {0.30 * $reg_period}] $reg_out
  set_output_delay {*}$register -min 0 $reg_out

}
