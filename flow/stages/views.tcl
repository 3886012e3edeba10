# ============================================================================
# views.tcl : abstract and timing model of a routed block
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

# One corner in each session: with several loaded, every model would get
# the slow corner's clock to output.
set corner $::env(CORNER)
read_db $out/6_final.odb
read_libraries [list $corner]

# No driving cell on the ports, since the model would count its delay
# into every arc. The clock is propagated, so the model carries the tree's
# own insertion delay.
set ideal_drivers 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_layer_parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
