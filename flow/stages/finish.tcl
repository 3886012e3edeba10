# ============================================================================
# finish.tcl : filler cells, supply connections and hand-off files
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

read_db $out/5_eco.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_layer_parasitics

# ============================================================================
# Filler cells
# ============================================================================

# Every row is filled, as the layout rules need continuous wells and
# implants. Only plain fillers go in after routing, because decap cells
# carry first-metal shapes that can break spacing to the routed wires.
# Each threshold voltage has fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ============================================================================
# Hand-off files
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc

# ============================================================================
# Reports
# ============================================================================

read_extracted_parasitics
report_stage final
report_clock_tree final
