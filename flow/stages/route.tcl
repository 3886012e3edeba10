# ============================================================================
# route.tcl : detailed routing of the globally routed level
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/5_1_global_route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_layer_parasitics

# The router's result depends on the thread count, so it is fixed here for
# every run of the level.
set_thread_count $::env(THREADS)

# ============================================================================
# Detailed routing
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
# The router stops after a fixed number of passes, so that a level that does
# not converge still ends with a database and a violation report. A trial
# run may cap the passes lower (ROUTE_ITERATIONS).
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $route_iterations

check_antennas -report_file $reports/route_antennas.rpt

# ============================================================================
# Results
# ============================================================================

# The database is written before extraction, which drops the router's
# patches.
write_db $out/5_route.odb
read_extracted_parasitics
report_stage route
report_clock_tree route
