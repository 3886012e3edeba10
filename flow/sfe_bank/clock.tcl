# ============================================================================
# clock.tcl : sfe_bank clock tree settings
# ============================================================================

# The platform's clock wire estimate is 51 ohm/um, while the tree is
# routed on M5 at 19, so estimate clock nets as M5.
set_wire_rc -clock -layer M5

# ============================================================================
# Leaf clusters
# ============================================================================

# Clusters of 20 sinks within 25 um left the leaves at the north edge (the
# wake head and counter flops) 28 um from their parent buffer and about
# 25 ps after the median register. Clusters of 12 within 15 um took the
# spread over every register and SRAM clock pin from 59 to 46 ps at SS in a
# tree trial on the placed bank (placement parasitics).
set cts_cluster_size     12
set cts_cluster_diameter 15

# ============================================================================
# Clock gates
# ============================================================================

# The whole-bank gate clocks every register but the reset flops, and as
# ICGx1 in LVT it took 52 ps at SS from CLK to the tree's first buffer.
# Every group gate's own delay went into the insertion too, and the tree
# builder padded the free registers with buffers to match. Strong SLVT
# gates took 48 ps off the bank's mean register arrival at SS in the trial.
set bank_gate_cell  ICGx4_ASAP7_75t_SL
set group_gate_cell ICGx2_ASAP7_75t_SL

proc size_clock_gates {} {
  global bank_gate_cell group_gate_cell
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    # The bank gate sits on the clock port's net, the group gates below it
    set cell [expr {[[$inst findITerm CLK] getNet] eq $root ? $bank_gate_cell : $group_gate_cell}]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    dict incr counts $cell
  }
  dict for {cell count} $counts {
    puts "size_clock_gates: $count gates as $cell"
  }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# that drives the nearest register leaf buffer. A leaf is a net of the pin's
# old tree that clocks a register through clock buffers alone, so gated
# branches are never chosen. An SRAM clock pin loads 25 fF, many times a
# register's clock pin, and hung on a leaf net directly it slowed the leaf
# by 78 ps at SS, and the leaf's registers with it.
#
# The buffer is a BUFx4 on purpose. A BUFx12f clocked the SRAMs with their
# leaf's registers, and the release bucket's path into the SRAM addresses
# then missed setup by 22 ps at global routing. The BUFx4 takes about 24 ps
# more at SS but only 12 ps more at FF, so the SRAMs come after the
# registers, at the late end of the bank's skew window.
set sram_clock_buffer BUFx4_ASAP7_75t_SL

proc attach_sram_clocks {detached} {
  global sram_clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $sram_clock_buffer]
  set count 0
  foreach entry $detached {
    lassign $entry iterm root

    # Leaves of the old tree
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [string match clock_sram_* [[$sink getInst] getName]]} {
          continue
        }
        set master [[$sink getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          if {$net ni $leaves} {
            lappend leaves $net
          }
        } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
          foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }

    # Nearest leaf by its driver
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_sram_clocks: no buffered register leaf above [[$iterm getInst] getName]"
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]

    # Buffer west of the pin, outside the SRAM's halo
    set name clock_sram_$count
    incr count
    set inst [odb::dbInst_create $block $buffer $name]
    set box [[$iterm getInst] getBBox]
    $inst setLocation [expr {[$box xMin] - round(2.5 * $dbu)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $iterm connect $net
    puts "attach_sram_clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] by $name on [$feed getName], beside [$best getName]"
  }
}

# ============================================================================
# Early registers
# ============================================================================

# The tree builder leaves a few registers on nets above the leaves, and one
# gate's subtree (the release buffer's last compare entry) came 25 ps ahead
# of the median register at SS. The earliest sink sets the low end of the
# bank's skew window, so every register more than early_clock_limit_ps ahead
# of the median at SS gets one more buffer, shared by its leaf net.
set early_clock_limit_ps 15.0
set early_clock_buffer   BUFx4_ASAP7_75t_SL

proc delay_early_clock_pins {} {
  global early_clock_limit_ps early_clock_buffer
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Arrival of every register clock pin, the slowest corner's
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals [list $pin $arrival]
    }
  }
  set sorted [lsort -real -index 1 $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]

  # Early pins by leaf net
  array set by_net {}
  foreach entry $sorted {
    lassign $entry pin arrival
    if {$arrival > $median - $early_clock_limit_ps} {
      break
    }
    lappend by_net([get_full_name [get_nets -of_objects $pin]]) $pin
  }

  set count 0
  foreach net [lsort [array names by_net]] {
    set pins $by_net($net)
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    set inserted [insert_buffer -buffer_cell $early_clock_buffer -load_pins $pins -net [get_nets $net] \
      -location $location -buffer_name clock_early_$count -net_name clock_early_${count}_clk]
    [[[$block findInst [get_full_name $inserted]] findITerm Y] getNet] setSigType CLOCK
    puts [format "delay_early_clock_pins: %d clock pins on %s by %s, median %.1f ps" \
      [llength $pins] $net [get_full_name $inserted] $median]
    incr count
  }
}
