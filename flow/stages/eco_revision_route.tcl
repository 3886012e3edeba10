# ============================================================================
# eco_revision_route.tcl : detailed routing of the ECO revision
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/5_eco_placed.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_layer_parasitics
set_flow_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
read_sdc constraints/$design.sdc

if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/eco_revision_drc.rpt -verbose 1 -droute_end_iter $route_iterations
global_connect

write_db $out/5_eco.odb
read_extracted_parasitics
report_stage eco_revision
report_clock_tree eco_revision
