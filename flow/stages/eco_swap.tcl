# ============================================================================
# eco_swap.tcl : threshold swaps on the extracted eco database
# ============================================================================

# The eco stage sizes cells on the route stage's parasitics and then routes
# the nets of every new and resized cell again. Those new wires moved setup
# by up to 14 ps on the top, on exactly the nets that repair had touched
# (run 24: place11219 went to SLVT, its nets were routed again, and the path
# through it read +10 ps before routing and -1.4 ps at sign-off). This
# session times the eco database on its own extraction and repairs what is
# left by threshold swaps only. An SLVT cell has the LVT cell's outline and
# pins, so the routed wires stay as they are and no cell moves.

source flow/lib/flow.tcl
source flow/$design/setup.tcl
source flow/$design/eco.tcl

if {!$eco_enabled} {
  puts "eco_swap: off for $design (flow/$design/eco.tcl)"
  exit
}

set ::env(EXTRACT_STAGE) 5_eco
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  -log $out/logs/eco_swap_extract.log flow/stages/eco_extract.tcl >@ stdout 2>@ stderr

read_db $out/5_eco.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_layer_parasitics
set_flow_dont_use
set_thread_count $::env(THREADS)
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/5_eco.spef
}
# Read after the parasitics, as in the eco stage, so that the port budgets
# count from the register that sign-off chooses
read_sdc constraints/$design.sdc
puts "eco_swap: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# ============================================================================
# Swaps
# ============================================================================

proc base_cell {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name {} base
  return $base
}

array set before {}
set delay_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set before([$inst getName]) $master
  if {[string match HB* $master]} {
    lappend delay_cells [$inst getName]
  }
}

# Hold delay cells keep their master: the resizer counts a buffer of the
# same area as their equal, and on run 24's top it turned seven of them into
# BUFx4 cells of another outline.
if {[llength $delay_cells]} {
  set_dont_touch [get_cells $delay_cells]
}

# The resizer's cell swaps report each routed net as changed to the global
# router, which must hold the level's routes for that. Both take up the
# wires of the changed nets (in run 25a the 16 nets of 8 swapped cells
# reached the GDS unrouted, and sign-off's LVS found them open), so this
# session's database only finds the swaps, and a copy of the eco database
# takes them below.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin

# Hold of every swapped cell: a swap that takes a hold path below the
# stage's margin, and lower than the cell's own threshold left it, is
# taken back. The worst hold path through the cell is read, since a pin's
# slack_min property read 5.5 ps more than that path on a bank buffer.
proc hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path_end [find_timing_paths -through $pin -path_delay min] {
      set slack [get_property $path_end slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set swapped {}
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "eco_swap: new instance $name, this stage adds no cells"
  }
  set old $before($name)
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[base_cell $old] ne [base_cell $new]} {
    error "eco_swap: $name changed from $old to $new, not a threshold swap"
  }
  set slack_new [hold_slack $inst]
  if {$slack_new < $eco_hold_margin} {
    replace_cell $name $old
    set slack_old [hold_slack $inst]
    if {$slack_new < $slack_old} {
      puts "eco_swap: $name stays $old, hold [format %.1f $slack_new] ps as $new against [format %.1f $slack_old] ps"
      incr reverted
      continue
    }
    replace_cell $name $new
  }
  lappend swapped "$name $old $new"
}
if {[llength $delay_cells]} {
  unset_dont_touch [get_cells $delay_cells]
}

puts "eco_swap: [llength $swapped] cells swapped, $reverted taken back for hold"
foreach line $swapped {
  puts "eco_swap: $line"
}

# ============================================================================
# Swaps on a copy of the eco database
# ============================================================================

# A database read by odb alone has no router attached, so a master swap
# there keeps every wire
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set copy [odb::dbDatabase_create]
odb::read_db $copy $out/5_eco.odb
set copy_block [[$copy getChip] getBlock]
set unrouted [unrouted_nets $copy_block]
foreach line $swapped {
  lassign $line name old new
  set inst [$copy_block findInst $name]
  if {![$inst swapMaster [$copy findMaster $new]]} {
    error "eco_swap: $name could not take $new"
  }
}
if {[unrouted_nets $copy_block] != $unrouted} {
  error "eco_swap: [expr {[unrouted_nets $copy_block] - $unrouted}] nets lost their wires in the swaps"
}
odb::write_db $copy $out/5_eco.odb
puts "eco_swap: wrote $out/5_eco.odb, $unrouted signal nets without wires before and after"

# ============================================================================
# Results
# ============================================================================

# Slack after the swaps, on the extracted wires but for the nets of the
# swapped cells, which the resizer estimates from their global routes
puts "eco_swap: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_stage eco_swap
