# ============================================================================
# channel_widths.tcl : gaps between the banks of the top
# ============================================================================

set database $::env(CHECK_DB)
set limit    12.0

if {![file exists $database]} {
  puts "CHANNELS FAIL sfe: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfe_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set names {}
foreach entry $banks {
  lappend names [[lindex $entry 1] getName]
}
if {$names ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
  puts "CHANNELS FAIL sfe: banks west to east are {$names}, u_bank0 to u_bank7 expected"
  exit 1
}

# Gaps between neighbours
# A bank off the row of its west neighbour leaves no channel to measure,
# so that fails too.
set failures 0
set widest 0.0
set previous ""
foreach entry $banks {
  set inst [lindex $entry 1]
  if {$previous ne ""} {
    set west [$previous getBBox]
    set east [$inst getBBox]
    set gap [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    set widest [expr {max($widest, $gap)}]
    set state ""
    if {[$east yMin] != [$west yMin] || [$east yMax] != [$west yMax]} {
      set state "off the row"
      incr failures
    } elseif {$gap > $limit} {
      set state "too wide"
      incr failures
    } elseif {$gap < 0} {
      set state "overlap"
      incr failures
    }
    puts [format "%-8s %-8s %8.3f um  %s" [$previous getName] [$inst getName] $gap $state]
  }
  set previous $inst
}

# Result
if {$failures} {
  puts [format "CHANNELS FAIL sfe: %d of 7 channels fail, widest %.3f um, limit %.0f um (%s)" $failures $widest $limit $database]
  exit 1
}
puts [format "CHANNELS PASS sfe: widest %.3f um, limit %.0f um (%s)" $widest $limit $database]
