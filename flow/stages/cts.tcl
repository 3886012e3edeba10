# ============================================================================
# cts.tcl : clock tree, timing and hold repair
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/3_place.odb
read_libraries {SS FF}
read_sdc constraints/$design.sdc
set_layer_parasitics
source flow/$design/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_flow_dont_use

# ============================================================================
# Clock tree
# ============================================================================

repair_clock_inverters

# A level may size its clock gates, whose delay is part of every insertion
# below them, before the tree builder balances around them
if {[llength [info procs size_clock_gates]]} {
  size_clock_gates
}

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocked them well ahead of the registers. They are taken off the tree here
# and each gets its own buffer near the nearest register leaf once the tree
# is built, fed as the level's clock.tcl says, or else from that leaf.
set detached [detach_clock_pins $cts_detached_masters]

# Dummy loads are left out, because with two corners loaded the tree builder
# finds no layout for its dummy cell (CTS-0118) and stops.
# A level whose clock.tcl builds its own trunk gives the tree builder only
# the nets below the trunk's taps.
set trunk_args {}
if {[llength [info procs build_clock_trunk]]} {
  set trunk_nets [build_clock_trunk]
  # A level may move sinks off the taps again, such as registers that
  # launch into a hardened block beside it
  if {[llength [info procs clock_band_registers]]} {
    set trunk_nets [clock_band_registers $trunk_nets]
  }
  set trunk_args [list -clk_nets $trunk_nets]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$trunk_args

if {[llength [info procs attach_sram_clocks]]} {
  attach_sram_clocks $detached
} else {
  attach_clock_pins $detached $cts_root_buffer
}
if {[llength [info procs split_wide_clock_leaves]]} {
  split_wide_clock_leaves
}
if {[info exists delayed_clock_registers]} {
  delay_clock_pins $delayed_clock_registers $delayed_clock_buffer
}
if {[llength [info procs delay_early_clock_pins]]} {
  delay_early_clock_pins
}

# ============================================================================
# Legalisation
# ============================================================================

# A level whose repair buffers can land over a hardened block widens the
# legalizer's reach, as at global routing.
if {![info exists detailed_placement_reach]} {
  set detailed_placement_reach {}
}
set reach_args [expr {[llength $detailed_placement_reach] ? [list -max_displacement $detailed_placement_reach] : {}}]

estimate_parasitics -placement
adopt_region_cells
detailed_placement {*}$reach_args

# ============================================================================
# Timing repair with propagated clocks
# ============================================================================

# A level with a trunk of its own balances its taps against the mean
# arrival before the port delays are set from that mean.
set ::clock_tree_built 1
if {[llength [info procs balance_clock_taps]]} {
  balance_clock_taps
  estimate_parasitics -placement
  adopt_region_cells
  detailed_placement {*}$reach_args
}

# The port delays follow the tree's mean arrival once the constraints are
# read again with the tree built.
read_sdc constraints/$design.sdc
estimate_parasitics -placement
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1

repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold is repaired with a margin because the top reads this level from its
# views, and flat timing of both levels gave 4 to 6 ps less hold inside a
# block than the block alone.
if {[llength [info procs repair_input_hold]]} {
  repair_input_hold $hold_margin
}
repair_hold $hold_margin 20
repair_setup_after_hold

adopt_region_cells
detailed_placement {*}$reach_args
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
write_db $out/4_cts.odb
report_stage cts
report_clock_tree cts
