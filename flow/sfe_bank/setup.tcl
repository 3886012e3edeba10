# ============================================================================
# setup.tcl : sfe_bank settings by flow stage
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

set macros               {fakeram7_128x64 fakeregfile_128x64}
set blocks               {}
set units                {sfe_bank_wake_head}
set kept_registers       {}
set abc_delay_ps         1111
set clock_gate_min_flops 4

# ============================================================================
# Floorplan
# ============================================================================

set utilization          0.52
set core_height          84.24
set core_margin          1.08
set macro_halo           1.08
set macro_pin_room       3.24
set macro_spacing        1.08
set pin_layer            M5
set min_routing_layer    M2
set max_routing_layer    M6

# ============================================================================
# Placement
# ============================================================================

set place_density        0.62
set place_options        {-routability_driven}

# ============================================================================
# Clock tree
# ============================================================================

# SLVT clock buffers took 40 ps off the insertion delay of LVT ones, which
# every clock gate's enable path would otherwise lose.
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer      BUFx12f_ASAP7_75t_SL
set cts_detached_masters $macros
set hold_margin          10
# Setup is repaired with a margin, since sign-off read the routed bank 9.2
# ps worse than the flow's own timing (run 13) and missed by 7.0 ps on one
# endpoint (run 20).
set setup_margin         12
# Useful skew: the free entry registers, which the release bucket inputs
# reach through 13 gates, are clocked one buffer later (delay_clock_pins).
# Their setup missed by 9.2 ps at sign-off (run 21) while every path that
# they launch kept over 690 ps.
set delayed_clock_registers {free_entry*_reg}
set delayed_clock_buffer    BUFx4_ASAP7_75t_SL

# ============================================================================
# Routing
# ============================================================================

# With 0.5 on M2 global routing left M2 at 59% and M5 and M6 below 10%,
# and detailed routing then spent 27 minutes on its first pass and ended it
# with 10,793 violations, most of them end-of-line spacing on M2. The lower
# layers keep more room for pin access, which pushes the longer wires up.
set layer_adjustments    {M2 0.7 M3 0.5 M4 0.3 M5 0.15 M6 0.15}
set route_iterations     20
set clock_layers         M4-M6

# ============================================================================
# Reports
# ============================================================================

# Worst paths of each boundary and loop, by title
set report_paths {
  "Walk loop: entry register to link read address" {-from [get_cells u_walk.*_reg] -to [get_pins u_link.*/raddr_in*]}
  "Park inputs to registers"                       {-from [get_ports {park_valid park_data[*]}]}
  "Release inputs to registers"                    {-from [get_ports -filter "direction == input" rel_*]}
  "Collector loop: wake_pop to head register"      {-from [get_ports wake_pop]}
  "Collector loop: head register to wake outputs"  {-to [get_ports {wake_valid wake_queue[*]}]}
  "Register to register"                           {-from [all_registers -clock_pins] -to [all_registers -data_pins]}
}
