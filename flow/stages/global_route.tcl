# ============================================================================
# global_route.tcl : global routing and repair on routed parasitics
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/4_cts.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_layer_parasitics
set_flow_dont_use

# ============================================================================
# Global routing
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair may put a buffer on a wire over a hardened block, further from a
# row than the legalizer's default reach (27 um); a level can widen it.
if {![info exists detailed_placement_reach]} {
  set detailed_placement_reach {}
}
set reach_args [expr {[llength $detailed_placement_reach] ? [list -max_displacement $detailed_placement_reach] : {}}]

# ============================================================================
# Repair on routed parasitics
# ============================================================================

if {![info exists design_repair_args]} {
  set design_repair_args {}
}
repair_design {*}$design_repair_args
global_route -start_incremental
adopt_region_cells
detailed_placement {*}$reach_args
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
if {[llength [info procs repair_input_hold]]} {
  repair_input_hold $hold_margin
}
repair_hold $hold_margin 20
repair_setup_after_hold
global_route -start_incremental
adopt_region_cells
detailed_placement {*}$reach_args
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_timing.rpt
check_placement -verbose
global_connect

# ============================================================================
# Final global routing
# ============================================================================

# A level may route once more after repair with options of its own. Repair
# reroutes every net that it touches, and with resistance-aware layer
# assignment each of those reroutes took seconds (run 16), so repair works
# on the stock routes and only the guides for detailed routing take the
# level's options.
if {![info exists global_route_args]} {
  set global_route_args {}
}
if {[llength $global_route_args]} {
  global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_congestion_final.rpt -verbose \
    {*}$global_route_args
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF has no antenna rules and its libraries no diode
# cell, so the check is made for the record and there is nothing to repair.
check_antennas -report_file $reports/global_route_antennas.rpt

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
write_db $out/5_1_global_route.odb
report_stage global_route
report_clock_tree global_route
