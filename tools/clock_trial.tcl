# ============================================================================
# clock_trial.tcl : the top's clock tree alone, on a placed database
# ============================================================================

# Builds the trunk, its delay cells and the trees below the taps as the cts
# stage does, without timing or hold repair, and writes the result to
# TRIAL_DIR/4_cts.odb, so that delay cell counts can be judged in minutes.
# CLOCK_TCL names the clock script to try (default flow/sfe/clock.tcl).

source flow/lib/flow.tcl
source flow/$design/setup.tcl

set trial $::env(TRIAL_DIR)
read_db $::env(TRIAL_DB)
read_libraries {SS FF}
read_sdc constraints/$design.sdc
set_layer_parasitics
if {[info exists ::env(CLOCK_TCL)]} {
  source $::env(CLOCK_TCL)
} else {
  source flow/$design/clock.tcl
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_flow_dont_use

repair_clock_inverters
set detached [detach_clock_pins $cts_detached_masters]
set trunk_args {}
if {[llength [info procs build_clock_trunk]]} {
  set trunk_args [list -clk_nets [build_clock_trunk]]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$trunk_args
attach_clock_pins $detached $cts_root_buffer
estimate_parasitics -placement
adopt_region_cells
detailed_placement
file mkdir $trial
write_db $trial/4_cts.odb
