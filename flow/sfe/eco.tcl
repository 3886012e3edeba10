# ============================================================================
# eco.tcl : settings of the eco stage of sfe
# ============================================================================

# Read only by the eco stage, so that a change here redoes the eco stage
# and those after it, and leaves the routed database as it is.

# The stage is on. Run 22's routed top missed hold at FF by up to 16.9 ps
# on 16 endpoints (sign-off), after global routing had repaired them to a
# 12 ps margin: its final resistance-aware global route took the register
# block's reg_clk to clk paths to -0.2 ps, and detailed routing the rest,
# since the launching reg_clk trunk and the capturing clk trunk share no
# buffer. One leaf of the release router read 60.27 ps of clock slew at TT
# against 60 ps. Both are mended here on the routed wires. The detailed
# router in this stage works through every net of the level again from the
# saved guides, so the stage takes about as long as the route stage, and
# slack moves by a few ps on nets that the repair did not touch: the
# margins below allow for that.
set eco_enabled          1

# Margins of the last repair on the routed level, in ps. The stage reads
# the route stage's extraction, which equals sign-off's (run 22: the two
# SPEF files differ only in their date line).
set eco_setup_margin     10
set eco_hold_margin      8

# Clock leaves whose worst register clock pin slew at SS exceeds this limit
# (ps) are split. Sign-off holds clock pin slew to 60 ps at TT, and on run
# 22's release router leaf SS read 65.66 ps where TT read 60.27 ps (1.09
# times), so 58 ps at SS keeps about 53 ps at TT.
set eco_clock_slew_limit 58.0

# Split a clock leaf, driven by a buffer and feeding only registers, whose
# worst clock pin slew exceeds eco_clock_slew_limit. Its registers, in order
# of x, are cut at the widest gap between neighbours; the side away from the
# leaf buffer gets a copy of that buffer at its centre, fed from the leaf
# buffer's own input, so that its registers stay at the same depth of the
# tree. The new and the changed nets are routed by the stage.
proc eco_clock_repair {} {
  global eco_clock_slew_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set sinks {}
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$leaf && [llength $sinks] >= 2 && $worst > $eco_clock_slew_limit} {
      lappend candidates [list $net $buffer $worst $sinks]
    }
  }

  # A register that the tree builder hung on a branch net, beside the leaf
  # buffers that it feeds, gets that net's longest stub: run 23's release
  # router flop bank_sequence[35] sat 99 um from its branch buffer and read
  # 102.72 ps of clock slew at TT. Such a register over the limit moves to
  # the output of the nearest leaf buffer on the same branch net, one buffer
  # later, which is where the branch's other registers are clocked.
  set strays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers]} {
      continue
    }
    foreach iterm $registers {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $eco_clock_slew_limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set nearest {}
      set best -1
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $buffer
        }
      }
      if {$nearest ne ""} {
        lappend strays [list $iterm $nearest $slew [expr {$best / double($dbu)}]]
      }
    }
  }

  # The nets are changed only once all are found, since a change makes the
  # timer's slews stale
  foreach stray $strays {
    lassign $stray iterm buffer slew distance
    set from [[$iterm getNet] getName]
    set to [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $to
    puts [format "eco_clock_repair: %s/%s, %.2f ps at SS on branch net %s, to leaf %s (%.1f um away)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $from [$to getName] $distance]
  }
  puts "eco_clock_repair: [llength $strays] registers on branch nets over $eco_clock_slew_limit ps at SS moved to a leaf"

  set copies 0
  foreach candidate $candidates {
    lassign $candidate net buffer worst sinks
    set sorted [lsort -real -index 1 $sinks]
    set cut 1
    set widest -1.0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set west [lrange $sorted 0 [expr {$cut - 1}]]
    set east [lrange $sorted $cut end]
    lassign [$buffer getLocation] buffer_x buffer_y
    set buffer_x [expr {$buffer_x / double($dbu)}]
    set far [expr {abs([lindex $west end 1] - $buffer_x) < abs([lindex $east 0 1] - $buffer_x) ? $east : $west}]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set name [$buffer getName]_eco
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
    puts [format "eco_clock_repair: %s, %.2f ps at SS, %d of %d registers (x %.1f to %.1f) to %s at (%.1f, %.1f)" \
      [$net getName] $worst [llength $far] [llength $sinks] [lindex $far 0 1] [lindex $far end 1] $name $centre_x $centre_y]
  }
  puts "eco_clock_repair: [llength $candidates] leaves over $eco_clock_slew_limit ps at SS, $copies buffer copies"
}

# Hold misses from reg_clk to clk take their delay cells as the port
# registers' misses do (repair_input_hold in setup.tcl): at the one cell
# input along the path that has the most setup slack at SS, within the
# same setup reserve. Left to the general hold repair, run 22's miss from
# count_enable_reg got an HB4 on that flop's own net, ahead of the buffer
# that feeds every event counter; with its routed wire it took 149 ps at
# SS, and the counters' carry chain to stall_count[159] missed setup by
# 6.0 ps in the eco stage's own report. The procedure is repair_input_hold
# itself, with the crossing's paths in place of the ports' paths.
set eco_crossing_paths {-from [get_clocks reg_clk] -to [get_clocks clk]}

proc eco_hold_repair {margin} {
  global eco_crossing_paths
  set body [info body repair_input_hold]
  set ports_paths {-from [get_ports $input_hold_ports]}
  if {[string first $ports_paths $body] < 0} {
    error "eco_hold_repair: repair_input_hold no longer reads '$ports_paths'"
  }
  set body [string map [list $ports_paths $eco_crossing_paths \
    "repair_input_hold: \$repaired port registers" "eco_hold_repair: \$repaired registers on reg_clk to clk paths"] $body]
  proc crossing_hold {margin} $body
  # Each round moves a miss onto another path to the same flop, which the
  # next round takes: on run 22's routed top the worst crossing hold at FF
  # was -16.9 ps before, -6.3 ps after one round and -1.5 ps after two.
  # The procedure stops up to 3 ps short of its margin, so it is given 3 ps
  # more, and the general hold repair finds nothing left on these paths.
  for {set round 0} {$round < 3} {incr round} {
    crossing_hold [expr {$margin + 3.0}]
  }
}
