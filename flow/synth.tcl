# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 LVT at SS
# ============================================================================

yosys -import

set design $::env(DESIGN)
set out    $::env(BUILD)/$design
source flow/$design/setup.tcl

# ============================================================================
# Libraries
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The platform's list, and every flop or latch without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHLx* DLLx*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib [concat $cell_libs $seq_lib] {
  lappend lib_args -liberty $lib
}

foreach lib [concat $cell_libs $seq_lib] {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}
foreach block $blocks {
  read_liberty -lib $::env(BUILD)/$block/views/${block}_SS.lib
}

# ============================================================================
# Elaboration
# ============================================================================

# Units keep their own modules through mapping. At the top every cell then
# carries its unit's name for the floorplan, and in the bank the wake head
# keeps the late pop at its last multiplexer.
if {[llength $units]} {
  read_slang --keep-hierarchy --top $design --ignore-assertions {*}$::env(RTL_FILES)
  foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit*
  }
} else {
  read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
}
hierarchy -check -top $design

# Registers that hold equal values but must stay apart, such as the
# reset flop of each bank, which is placed towards its own bank
yosys proc
foreach register $kept_registers {
  setattr -set keep 1 $register %ci1:+\$dff\[Q\]
}

# ============================================================================
# Generic synthesis
# ============================================================================

# Carry chains map to Kogge-Stone prefix adders, not ripple
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Clock gates on enabled register groups. SE is tied here and moved to
# scan_en with the scan flops after synthesis.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Registers keep the names of the signals they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ABC sizes for a port driver and a load of four BUFx2 inputs
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -D $abc_delay_ps -constr $constraints {*}$lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Public names for the cells of each unit, then one flat netlist
if {[llength $units]} {
  foreach unit $units {
    yosys rename -enumerate $unit*
    setattr -mod -unset keep_hierarchy $unit*
  }
  flatten
  opt_clean -purge
}

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $out/reports/synth_check.txt check
set stat_args $lib_args
foreach macro $macros {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
