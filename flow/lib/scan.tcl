# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================

# Replace every DFFHQN by its SDFH twin of the same size and Vt, with SE on
# the scan enable. SI stays open for the chain stitching after placement.
# The twin has the same QN function while SE is low.
proc scan_replace {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set replaced 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L)$} $master -> size vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr replaced
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable_net} {
      $pin disconnect
      $pin connect $enable_net
    }
    incr gates
  }

  set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
  if {$left > 0} {
    error "scan_replace: $left flops without a scan twin remain"
  }
  puts "scan_replace: $replaced flops replaced, $gates clock gates on $scan_enable"
}

# ============================================================================
# Chain stitching
# ============================================================================

# First stages of the reset and clock-domain synchronisers. A chain never
# ends on one, because its output would then also drive a port.
set scan_synchroniser_stages {*reset_stage_reg *sync*_reg}

# Clock port at the root of a net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_clock_root: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_clock_root: [$net getName] is driven by $master"
    }
  }
}

# Net that a scan input reaches behind its port buffers
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      error "scan_input_net: [$bterm getName] already drives logic"
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Tie cell that drives a scan output, through its port buffers, or nothing
proc scan_output_tie {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Groups of equal size by recursive bisection across the longer side, for
# flops given as {instance x y}
proc scan_groups {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set flops [lsort -real -index [expr {$width >= $height ? 1 : 2}] $flops]
  set low [expr {$count / 2}]
  set split [expr {($low * [llength $flops]) / $count}]
  return [concat \
    [scan_groups [lrange $flops 0 [expr {$split - 1}]] $low] \
    [scan_groups [lrange $flops $split end] [expr {$count - $low}]]]
}

# Manhattan length of a chain from its scan input pin back to its scan
# output pin
proc scan_wire {order pin} {
  set wire 0.0
  lassign $pin x y
  foreach flop [concat $order [list [list {} {*}$pin]]] {
    lassign $flop inst next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $wire
}

# Serpentine from the pin edge. Stripes run away from the edge and back,
# and an even count of them brings the chain back to it.
proc scan_serpentine {flops pin edge} {
  switch $edge {
    west  { set across 2; set along 1; set sign 1 }
    east  { set across 2; set along 1; set sign -1 }
    south { set across 1; set along 2; set sign 1 }
    north { set across 1; set along 2; set sign -1 }
  }
  set values [lmap flop $flops {lindex $flop $across}]
  set across_low  [tcl::mathfunc::min {*}$values]
  set across_high [tcl::mathfunc::max {*}$values]
  set width [expr {max($across_high - $across_low, 1.0)}]
  set values [lmap flop $flops {lindex $flop $along}]
  set length [expr {max([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values], 1.0)}]

  # Stripe count for the shortest wire: s * length + n * width / (3 s)
  set stripes [expr {sqrt([llength $flops] * $width / (3.0 * $length))}]
  set stripes [expr {max(2, 2 * int(round($stripes / 2.0)))}]
  set reverse [expr {abs([lindex $pin [expr {$across - 1}]] - $across_high) < abs([lindex $pin [expr {$across - 1}]] - $across_low)}]

  set buckets [lrepeat $stripes {}]
  foreach flop $flops {
    set stripe [expr {min($stripes - 1, int(($stripes * ([lindex $flop $across] - $across_low)) / $width))}]
    if {$reverse} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    lset buckets $stripe [linsert [lindex $buckets $stripe] end $flop]
  }

  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set outward [expr {($stripe % 2 == 0) == ($sign > 0)}]
    lappend order {*}[lsort -real -index $along [expr {$outward ? "-increasing" : "-decreasing"}] [lindex $buckets $stripe]]
  }
  return $order
}

# Nearest-neighbour walk from the pin
proc scan_nearest {flops pin} {
  lassign $pin x y
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst x y
  }
  return $order
}

# Chains by location over every scan flop of this level, one for each scan
# output that is still tied low. The chains of a hardened block are already
# wired through the level, so their ports are left alone.
proc stitch_scan_chains {report} {
  global scan_synchroniser_stages
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Ports to stitch
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set tie [scan_output_tie $bterm]
    if {$tie eq ""} {
      continue
    }
    set input [$block findBTerm "scan_in\[$bit\]"]
    set box [$input getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set chains $bit [dict create input $input tie $tie pin $pin]
  }
  if {[dict size $chains] == 0} {
    error "stitch_scan_chains: no scan output is tied low"
  }

  # Pin edge of the scan ports
  set die [$block getDieArea]
  lassign [dict get [lindex [dict values $chains] 0] pin] x y
  set edge [lindex [lsort -real -index 1 [list \
    [list west $x] [list east [expr {[$die xMax] / double($dbu) - $x}]] \
    [list south $y] [list north [expr {[$die yMax] / double($dbu) - $y}]]]] 0 0]
  set along_edge [expr {$edge in {west east} ? 2 : 1}]

  # Scan flops by clock, as {instance x y}
  set domains [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$si getNet] ne "NULL"} {
      error "stitch_scan_chains: [$inst getName] is already on a chain"
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $flop
  }

  # Chains for each clock: one at least, the rest to the longest chains
  set count [dict size $chains]
  if {[dict size $domains] > $count} {
    error "stitch_scan_chains: [dict size $domains] clocks for $count chains"
  }
  set shares [dict map {clock flops} $domains {expr {1}}]
  for {set spare [expr {$count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex [lsort -real -decreasing -index 1 [lmap {clock share} $shares {
      list $clock [expr {double([llength [dict get $domains $clock]]) / $share}]
    }]] 0 0]
    dict incr shares $longest
  }

  # Groups of each clock, matched to ports in order along the edge
  set groups {}
  dict for {clock flops} $domains {
    foreach members [scan_groups $flops [dict get $shares $clock]] {
      set centre [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop $along_edge}]] / [llength $members]}]
      lappend groups [list $clock $centre $members]
    }
  }
  set groups [lsort -real -index 1 $groups]
  set ports [lsort -real -index 1 [lmap bit [dict keys $chains] {
    list $bit [lindex [dict get $chains $bit pin] [expr {$along_edge - 1}]]
  }]]

  set channel [open $report w]
  puts $channel [format "%-6s %-8s %7s %9s  %-11s  %-48s %s" chain clock length wire_um order "first flop" "last flop"]
  foreach port $ports group $groups {
    set bit [lindex $port 0]
    lassign $group clock centre members
    set chain [dict get $chains $bit]
    set pin [dict get $chain pin]

    # Shorter of the two walks
    set serpentine [scan_serpentine $members $pin $edge]
    set nearest [scan_nearest $members $pin]
    set order $serpentine
    set method serpentine
    if {[scan_wire $nearest $pin] < [scan_wire $serpentine $pin]} {
      set order $nearest
      set method nearest
    }

    # Synchroniser first stage never last
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set name [[lindex $order $index 0] getName]
      set match 0
      foreach pattern $scan_synchroniser_stages {
        if {[string match $pattern $name]} {
          set match 1
        }
      }
      if {!$match} {
        break
      }
    }
    if {$index < 0} {
      error "stitch_scan_chains: chain $bit holds only synchroniser stages"
    }
    if {$index != $last} {
      set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
    }

    # Scan input, then each QN on to the next SI
    set net [scan_input_net [dict get $chain input]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # Tie loads move to the last QN
    set tie [dict get $chain tie]
    set tie_net [[$tie findITerm L] getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getInst] ne $tie} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach bterm [$tie_net getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net

    puts $channel [format "%-6s %-8s %7d %9.1f  %-11s  %-48s %s" $bit $clock [llength $order] \
      [scan_wire $order $pin] $method [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
  close $channel
  puts "stitch_scan_chains: [llength $groups] chains from the $edge edge, see $report"

  foreach bit [dict keys $chains] {
    scan_port_buffer [$block findBTerm "scan_in\[$bit\]"] A
    scan_port_buffer [$block findBTerm "scan_out\[$bit\]"] Y
  }
  detailed_placement
}

# Port buffer on a stitched scan pin. buffer_ports saw these pins tied or
# unloaded, so the chain ends reach the ports bare. The buffer stands at the
# pin and is legalised with the rest.
proc scan_port_buffer {bterm port_side} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_logic]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm $port_side] connect $net
  [$buffer findITerm [expr {$port_side eq "A" ? "Y" : "A"}]] connect $inner

  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
