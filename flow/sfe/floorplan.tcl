# ============================================================================
# floorplan.tcl : sfe strip, bank row, pins and power grid
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# Each band is as high as its crossing wires need when they take no more
# than band_track_share of the M4 and M6 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set north_band [expr {ceil($north_band_wires / ($band_track_share * $tracks_per_um) / $row_height) * $row_height}]
set south_band [expr {ceil($south_band_wires / ($band_track_share * $tracks_per_um) / $row_height) * $row_height}]

set bank_master [[ord::get_db] findMaster sfe_bank]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfe_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] banks found, 8 expected"
}

# Channels are whole sites wide. The channel between banks 3 and 4 is
# wider, because the signals between the two routers cross the bank row there.
set channel_width [expr {round($channel / $site_width) * $site_width}]
set router_width  [expr {round($router_channel / $site_width) * $site_width}]
set needed_width  [expr {$west_column + 8 * $bank_width + 6 * $channel_width + $router_width}]
set needed_width  [expr {ceil($needed_width / $site_width / 4) * 4 * $site_width}]
set bank_row      [expr {ceil(($bank_height + 2 * $bank_halo) / $row_height) * $row_height}]
set needed_height [expr {$south_band + $bank_row + $north_band}]
puts [format "outline: bands %.2f north, %.2f south, banks %.2f x %.2f, core %.2f x %.2f um needed" \
  $north_band $south_band $bank_width $bank_height $needed_width $needed_height]

# The outline is the one of RTL freeze (plan section 8), which must hold
# what the banks and bands need.
set core_width  991.224
set core_height 146.34
if {$needed_width > $core_width + 1e-6 || $needed_height > $core_height + 1e-6} {
  error [format "floorplan: core %.2f x %.2f um needed, %.2f x %.2f um frozen" \
    $needed_width $needed_height $core_width $core_height]
}
set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.1f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Bank row
# ============================================================================

# Banks 0 to 7 west to east, all R0, so that every copy sees the same
# orientation of its pins and SRAMs.
set bank_south [expr {$core_margin + $south_band + $bank_halo}]
set bank_south [expr {ceil(($bank_south - $core_margin) / $row_height) * $row_height + $core_margin}]
set x [expr {$core_margin + $west_column}]
foreach entry $banks {
  lassign $entry name inst
  if {$name eq "u_bank4"} {
    set router_west [expr {$x - $channel_width}]
    set x [expr {$router_west + $router_width}]
  }
  # The bank's pins stand on its own M5 tracks, 12 nm east of a multiple of
  # 48 nm, so a bank whose west edge sits on a multiple of 48 nm has them on
  # the top's M5 tracks too. Off that grid, the router finds no track
  # through a pin's centre.
  set bank_x [expr {round($x / 0.048) * 0.048}]
  $inst setOrient R0
  $inst setLocation [expr {round($bank_x * $dbu)}] [expr {round($bank_south * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" $name $bank_x $bank_south]
  set x [expr {$x + $bank_width + $channel_width}]
}
set centre [expr {$router_west + $router_width / 2}]
puts [format "floorplan: channels %.3f um, router channel %.3f um centred at %.3f" \
  $channel_width $router_width $centre]

# ============================================================================
# West column
# ============================================================================

# The register block and the reset and scan entry are held in a region west
# of bank 0, next to their pins on the west edge. The last reset flop of each
# bank stays free, so that placement moves it towards its bank, and so does
# every cell that drives a bank pin. Run 15's first placement held the
# inverter behind the reset flop's QN in the column, which kept bank 7's
# reset flop there, 1 mm from its bank.
set column_east [expr {$core_margin + $west_column - $channel_width / 2 - $site_width}]
set column [odb::dbRegion_create $block west_column]
odb::dbBox_create $column \
  [expr {round($core_margin * $dbu)}] [expr {round(($bank_south - $bank_halo) * $dbu)}] \
  [expr {round($column_east * $dbu)}] [expr {round(($bank_south + $bank_height + $bank_halo) * $dbu)}]
set column_group [odb::dbGroup_create $column west_column]

# Cells on the output of a port gating flop, which the floorplan places in
# the bands, stay free with it.
proc follows_port_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *port_open* [[$driver getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_bank {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_register_block|u_reset_scan_entry)\.} $name] && ![string match *bank_reset_n* $name]
      && ![string match *port_open* $name] && ![follows_port_gate $inst] && ![drives_bank $inst]} {
    $column_group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "floorplan: no cell of u_register_block or u_reset_scan_entry found"
}
puts "floorplan: $members cells in the west column"

# ============================================================================
# Band registers
# ============================================================================

# The registers that launch the park and release buses are held in the band
# beside their own bank's pins, one region for each bank and bus. Left free,
# placement drew them to the routers at the centre, where their inputs come
# from, so the buses to the end banks crossed about 400 um of band after
# their registers and missed the band's 0.35 T. The long wire now lies ahead
# of the register, where the top has the whole cycle for it.
proc bank_pin_driven {iterm} {
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$load getMTerm] getName]
      if {[regexp {^(park|rel)_} $pin -> bus]} {
        return [list [$inst getName] $bus]
      }
    }
  }
  return {}
}

# Each register reaches its bank pin directly or through one inverter
set band_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set target {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set target [bank_pin_driven $iterm]
    foreach load [[$iterm getNet] getITerms] {
      if {[llength $target] || ![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
        continue
      }
      foreach output [$next getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![llength $target]} {
          set target [bank_pin_driven $output]
        }
      }
    }
  }
  if {[llength $target]} {
    dict lappend band_registers $target $inst
  }
}
if {[dict size $band_registers] != 16} {
  error "floorplan: band registers found for [dict size $band_registers] bank buses, 16 expected"
}

# A clock gate that clocks only the registers of one bus goes with them
dict for {target members} $band_registers {
  set gates {}
  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set own 1
      foreach load [$clock getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $members} {
          set own 0
        }
      }
      if {$own && $gate ni $gates} {
        lappend gates $gate
      }
    }
  }
  dict set band_registers $target [concat $members $gates]
}

# Each region spans the bus's pins on the bank edge, and takes as many rows
# next to the bank as its cells need at band_register_density
dict for {target members} $band_registers {
  lassign $target bank_name bus
  set bank [$block findInst $bank_name]
  set pin_west inf
  set pin_east -inf
  foreach iterm [$bank getITerms] {
    if {[string match ${bus}_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set pin_west [expr {min($pin_west, [$box xMin] / double($dbu))}]
      set pin_east [expr {max($pin_east, [$box xMax] / double($dbu))}]
    }
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set west [expr {floor(($pin_west - $band_register_margin) / $site_width) * $site_width}]
  set east [expr {ceil(($pin_east + $band_register_margin) / $site_width) * $site_width}]
  set west [expr {max($west, $core_margin)}]
  set east [expr {min($east, $core_margin + $core_width)}]
  set rows [expr {int(ceil($area / ($band_register_density * ($east - $west) * $row_height)))}]
  set bank_box [$bank getBBox]
  if {$bus eq "park"} {
    set south [expr {[$bank_box yMax] / double($dbu) + $bank_halo}]
    set north [expr {$south + $rows * $row_height}]
  } else {
    set north [expr {[$bank_box yMin] / double($dbu) - $bank_halo}]
    set south [expr {$north - $rows * $row_height}]
  }
  set region [odb::dbRegion_create $block ${bus}_registers_$bank_name]
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
  set group [odb::dbGroup_create $region ${bus}_registers_$bank_name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d %s registers of %s in %.2f to %.2f x %.2f to %.2f um (%d rows)" \
    [llength $members] $bus $bank_name $west $east $south $north $rows]
}

# ============================================================================
# Taps
# ============================================================================

# Rows stop half a channel from each bank, so the channels between banks
# hold no cells and carry only power and the clock. The router channel keeps
# a strip of rows in its middle for the repeaters of the crossing wires.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel_width / 2 + $site_width}] \
  -halo_width_y $bank_halo

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps in the bands and the west column, M7 straps over
# the whole strip down to the banks' M6 pins, and an M8/M9 mesh that the
# bumps feed. The upper vias take wider cut pitches, because the default
# arrays break the V6 and V8 spacing rules.
#
# Every bank draws its current through the M7 straps above its M6 pins, so
# M7 takes the pins' own pitch of 5.4 um and M8 twice that. M8 and M9 are
# 2 um wide, the kit's maximum, and stand 1 um apart, which the kit asks
# beside wires wider than 1 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 43.2 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The banks' supply pins are their M6 straps. Their grid halo is half a row
# short of the placement halo in y, because the VSS rail of the band rows
# next to the banks lies on the full halo's edge and then meets M5 only in
# the channels.
set grid_halo_y [expr {$bank_halo - $row_height / 2}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sfe_bank \
  -halo [list $bank_halo $grid_halo_y $bank_halo $grid_halo_y]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ============================================================================
# Pins
# ============================================================================

# Wait data in park bus order. Park bit p carries one wait bit in beat 0
# (address, queue, predicate, size) and value bit p in beat 1. The pins of
# both, for all four channels, stand together, so that the router's buffers
# and park multiplexers for bit p sit under them and only the park buses run
# along the band.
set beat0_bits {}
for {set bit 0} {$bit < 44} {incr bit} {
  lappend beat0_bits $bit
}
for {set bit 112} {$bit < 128} {incr bit} {
  lappend beat0_bits $bit
}
lappend beat0_bits 108 109 110 111
set wait_slices {}
for {set park_bit 0} {$park_bit < 64} {incr park_bit} {
  set slice {}
  foreach channel {0 1 2 3} {
    lappend slice "wait${channel}_data\[[lindex $beat0_bits $park_bit]\]" \
                  "wait${channel}_data\[[expr {44 + $park_bit}]\]"
  }
  lappend wait_slices $slice
}
set west_slices [concat {*}[lrange $wait_slices 0 31]]
set east_slices [concat {*}[lrange $wait_slices 32 63]]

# Wait handshakes and wake at the centre of the strip (the router channel),
# wake0 toward banks 0 to 3 and wake1 toward banks 4 to 7, with the wait
# data on either side. Release at the centre of the south edge.
place_edge_pins $west_slices north [expr {$centre - $wait_span}] [expr {$centre - 16}] $edge_pin_layer
place_edge_pins [ports_matching {wait*_valid wait*_ready}] north [expr {$centre - 16}] [expr {$centre - 12}] $edge_pin_layer
place_edge_pins [ports_matching {wake0_*}] north [expr {$centre - 12}] $centre $edge_pin_layer
place_edge_pins [ports_matching {wake1_*}] north $centre [expr {$centre + 12}] $edge_pin_layer
place_edge_pins $east_slices north [expr {$centre + 12}] [expr {$centre + $wait_span}] $edge_pin_layer
place_edge_pins [ports_matching {release0_* release1_*}] south [expr {$centre - 75}] [expr {$centre + 75}] $edge_pin_layer

# The register port at the south end of the west edge, clocks and resets in
# the middle, scan to the north. The banks' scan pins lie on their north
# edges, so scan ports at the south end sent 32 chain inputs around the bank
# row, and the placer put two of their port buffers south of bank 0, whose
# nets then crossed it in global routing (overflow 302, run 13 trial).
set third [expr {$die_height / 3}]
place_edge_pins [ports_matching {reg_aw* reg_w* reg_b* reg_ar* reg_rvalid reg_rready reg_rdata[*] reg_rresp[*]}] west 0 [expr {2 * $third - 6}] $west_pin_layer
place_edge_pins [ports_matching {rst_n clk reg_clk reg_rst_n}] west [expr {2 * $third - 6}] [expr {2 * $third}] $west_pin_layer
place_edge_pins [ports_matching {scan_en scan_in[*] scan_out[*]}] west [expr {2 * $third}] $die_height $west_pin_layer
check_pins_placed

# ============================================================================
# Port gating flops
# ============================================================================

# The two flops that register rst_n for the port outputs stand halfway
# between the reset pin and the centre of the strip, in the middle of
# their band. rst_n arrives half a period late, and the ports lie some
# 600 um from its pin, so the wire is split between the input path and
# the output path.
set gate_x [expr {$centre / 2}]
set north_y [expr {($bank_south + $bank_height + $bank_halo + $die_height - $core_margin) / 2}]
set south_y [expr {($core_margin + $bank_south - $bank_halo) / 2}]
foreach {side y} [list north $north_y south $south_y] {
  set inst [$block findInst "u_reset_scan_entry.port_open_${side}_reg"]
  if {$inst eq "NULL"} {
    error "floorplan: no port gating flop for the $side band"
  }
  set row_y [expr {floor(($y - $core_margin) / $row_height) * $row_height + $core_margin}]
  set cell_x [expr {round($gate_x / $site_width) * $site_width}]
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    if {abs($origin_y - round($row_y * $dbu)) < 2} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: port gating flop %s at %.3f %.3f" $side $cell_x $row_y]
}
