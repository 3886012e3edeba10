# ============================================================================
# setup.tcl : sfe_bank settings by flow stage
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

set macros               {fakeram7_128x64 fakeregfile_128x64}
set blocks               {}
set units                {}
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
