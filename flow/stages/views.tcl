# ============================================================================
# views.tcl : abstract and timing model of a placed block
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

# One corner in each session: with several loaded, every model would get
# the slow corner's clock to output.
set corner $::env(CORNER)
read_db $out/3_place.odb
read_libraries [list $corner]

# No driving cell on the ports, since the model would count its delay
# into every arc.
set ideal_drivers 1
read_sdc constraints/$design.sdc
set_layer_parasitics
source flow/$design/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

file mkdir $out/views
set model $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The placed block has no clock tree yet, and write_timing_model takes the
# delay of the unbuffered clock net (several ns) as its insertion delay.
# Zero the clock tree paths, as for the ideal clock that the arcs assume.
set channel [open $model]
set text [read $channel]
close $channel
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
if {[regsub -all $pattern $text {\10.00000\20.00000} text] != 2} {
  error "views: clock tree paths not found in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
