# ============================================================================
# views.tcl : abstract and timing model of a block
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

# One corner in each session: with several loaded, every model would get
# the slow corner's clock to output.
set corner $::env(CORNER)
set stage  6_final
if {[info exists ::env(VIEWS_FROM)]} {
  set stage $::env(VIEWS_FROM)
}
read_db $out/$stage.odb
read_libraries [list $corner]

# No driving cell on the ports, since the model would count its delay
# into every arc. On the final database the clock is propagated, so the
# model carries the tree's own insertion delay. scan_en keeps its setup
# paths here, so that the model has a setup arc on it for shift.
set ideal_drivers 1
set scan_setup_arcs 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
set_layer_parasitics

# extract_parasitics alone annotates nothing that the timer reads: the
# views of run 13 were written so, without wire delay, and their clock tree
# paths (178 to 275 ps at SS) equalled those of a model written with no
# parasitics at all. The extracted wires are written as SPEF and read back
# for the one corner of the session.
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $out/views
  write_spef $out/views/${design}_$corner.spef
  read_spef -corner $corner $out/views/${design}_$corner.spef
  report_parasitic_annotation
} else {
  source flow/$design/clock.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

file mkdir $out/views
set model $out/views/${design}_$corner.lib

# Mean clock arrival at the block's registers from its clock pin, in ps,
# 0 before the tree. The top aligns its own registers to the banks' with it.
set channel [open $out/views/${design}_${corner}_clock.txt w]
puts $channel [format %.2f [mean_clock_arrival clk]]
close $channel
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# A placed block has no clock tree yet, and write_timing_model takes the
# delay of the unbuffered clock net (several ns) as its insertion delay.
# The clock tree paths are zeroed, as for the ideal clock of the arcs.
if {$stage ne "6_final"} {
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
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
