# ============================================================================
# eco_extract.tcl : extraction of the routed level for the eco stage
# ============================================================================

# Run by the eco stages in a session of their own. The level's SPEF file,
# which the route stage writes, is written again by the eco and finish
# stages, so an eco stage run a second time on the routed database would
# read the parasitics of the first run's layout. This session extracts the
# database that EXTRACT_STAGE names (5_route unless set) itself, with the
# same rules and the platform's cut resistances, and writes its SPEF file
# beside it.

source flow/lib/flow.tcl
source flow/$design/setup.tcl

set stage 5_route
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}

# The libraries set the units in which the layer resistances are given
read_db $out/$stage.odb
read_libraries {SS}
set_layer_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
