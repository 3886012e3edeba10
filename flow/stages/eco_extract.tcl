# ============================================================================
# eco_extract.tcl : extraction of the routed level for the eco stage
# ============================================================================

# Run by the eco stage in a session of its own. The level's SPEF file,
# which the route stage writes, is written again by the eco and finish
# stages, so an eco stage run a second time on the routed database would
# read the parasitics of the first run's layout. This session extracts the
# routed database itself, with the same rules and the platform's cut
# resistances, and writes 5_route.spef beside it.

source flow/lib/flow.tcl
source flow/$design/setup.tcl

# The libraries set the units in which the layer resistances are given
read_db $out/5_route.odb
read_libraries {SS}
set_layer_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
