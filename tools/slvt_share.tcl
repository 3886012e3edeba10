# ============================================================================
# slvt_share.tcl : SLVT share of a level's standard cells
# ============================================================================

set design   $::env(DESIGN)
set database $::env(CHECK_DB)
set limit    28.0

if {![file exists $database]} {
  puts "SLVT FAIL $design: no database $database"
  exit 1
}
read_db $database

# Cells by threshold voltage
# Taps, fill and decap are physical only and stay out of the count. Any
# other cell without a known flavor stops the check, because it could not
# be counted honestly.
set counts [dict create L 0 SL 0 R 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "%-4s %7d cells %6.2f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}

# Result
if {[llength $unknown]} {
  puts "SLVT FAIL $design: [llength $unknown] cells of no known flavor, e.g. [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "SLVT FAIL $design: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "SLVT FAIL %s: %.2f%% of %d cells, limit %.0f%% (%s)" $design $share $total $limit $database]
  exit 1
}
puts [format "SLVT PASS %s: %.2f%% of %d cells, limit %.0f%% (%s)" $design $share $total $limit $database]
