# ============================================================================
# floorplan.tcl : sfe_bank outline, SRAM column, pins and power grid
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# The outline is the one of RTL freeze (plan section 8). The width that the
# current netlist would need at the target utilization is only reported.
set core_width 111.24
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set derived_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set derived_width [expr {ceil($derived_width / $site_width / 4) * 4 * $site_width}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um at %.1f%%, %.2f um wide at %.0f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  $derived_width [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# SRAM column
# ============================================================================

# North to south: waiter_lo, link, waiter_hi, flush with the east core edge.
# R0 puts every SRAM pin on the west side, toward the logic.
set core_east  [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
set row_height 0.27
set column_height [expr {-$macro_spacing}]
set column {}
foreach name {u_waiter_lo u_link u_waiter_hi} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *${name}* [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: [llength $matches] SRAMs match $name"
  }
  set inst [lindex $matches 0]
  lappend column $inst
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + $macro_spacing}]
}

# The SRAM pins are 24 nm wide M4 bars on the west edge, 60 nm above a
# multiple of 48 nm in the SRAM's frame. The M4 tracks lie 12 nm above a
# multiple of 48 nm and the M5 tracks 12 nm east of one, so an SRAM whose
# corner sits on a multiple of 48 nm in x and y has every pin on an M4 track
# and under an M5 track. Placed on the row grid instead, the link SRAM had
# no pin on a track and the waiter SRAMs none through a pin's centre, and
# the detailed router's first pass left its densest violations there.
set track_grid 0.048
set top [expr {$core_north - floor(($core_height - $column_height) / 2 / $row_height) * $row_height}]
foreach inst $column {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {floor(($core_east - $width) / $track_grid) * $track_grid}]
  set y [expr {floor(($top - $height) / $track_grid) * $track_grid}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $y]
  set top [expr {$y - $macro_spacing}]
}

# Keep standard cells off a strip in front of the SRAM pins, so that the
# hold buffers of the SRAM inputs find room there after the clock tree.
foreach inst $column {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set room [expr {round($macro_pin_room * $dbu)}]
  set strip [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo - $room}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
  $strip setSoft
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply
# pins that the top reaches with M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply rails lie on M4 and are reached by the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $macros -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Pins
# ============================================================================

# East and west edges face the neighbouring banks, so every pin lies on the
# north edge (park, clock, reset, scan, wake, counters) or the south edge
# (release). Clock, reset and scan take the middle of the north edge.
set third [expr {$die_width / 3}]
place_edge_pins [ports_matching {park_valid park_data[*] park_credit[*]}] \
  north 0 $third $pin_layer
place_edge_pins [ports_matching {clk rst_n scan_en scan_in[*] scan_out[*]}] \
  north $third [expr {2 * $third - 8}] $pin_layer
place_edge_pins [ports_matching {wake_pop wake_valid wake_queue[*] stat_*}] \
  north [expr {2 * $third - 8}] $die_width $pin_layer
place_edge_pins [ports_matching {rel_valid rel_addr[*] rel_bucket[*] rel_value[*] rel_seq[*] rel_*}] \
  south 0 $die_width $pin_layer
check_pins_placed
