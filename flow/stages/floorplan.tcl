# ============================================================================
# floorplan.tcl : netlist to floorplan with scan flops and power grid
# ============================================================================

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/$design/setup.tcl

read_lefs
read_libraries {SS FF}
read_verilog $out/1_synth.v
link_design $design

# The fanout buffers of synthesis go, so that the outline counts logic only
# and design repair buffers from placed locations.
remove_buffers

# Scan flops before the outline, so that their area counts
scan_replace scan_en

read_sdc constraints/$design.sdc
source flow/$design/floorplan.tcl

# One tie cell for each tied pin
set_flow_dont_use
set tie_library [get_name [get_property [lindex [get_lib_cells */TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 0.5 $tie_library/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 $tie_library/TIEHIx1_ASAP7_75t_L/H

report_design_area
write_db $out/2_floorplan.odb
