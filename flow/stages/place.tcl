# ============================================================================
# place.tcl : timing-driven placement, design repair, detailed placement
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/2_floorplan.odb
read_libraries {SS FF}
read_sdc constraints/$design.sdc
set_layer_parasitics
source flow/$design/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_flow_dont_use

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven {*}$place_options -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ============================================================================
# Design repair
# ============================================================================

# A level may ask for margins or a longest wire
if {![info exists design_repair_args]} {
  set design_repair_args {}
}
repair_design {*}$design_repair_args
report_floating_nets

# ============================================================================
# Detailed placement
# ============================================================================

adopt_region_cells
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -repair_tns 100
adopt_region_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Scan chains
source flow/lib/scan.tcl
stitch_scan_chains $reports/scan_chains.rpt

# Supply pins of the port, repair and timing buffers
global_connect

write_db $out/3_place.odb
write_def $out/3_place.def
report_stage place

# ============================================================================
# Congestion estimate
# ============================================================================

# Global routing of the saved placement, for its overflow only
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -clock M4-$max_routing_layer
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/place_congestion.rpt
