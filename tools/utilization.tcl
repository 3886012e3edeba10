# ============================================================================
# utilization.tcl : standard-cell utilization of a partition
# ============================================================================

set design   $::env(DESIGN)
set database $::env(CHECK_DB)

if {![file exists $database]} {
  puts "UTILIZATION FAIL $design: no database $database"
  exit 1
}
read_db $database
source flow/$design/setup.tcl

# Limits by stage
# The bank is sized at 52% of its core at the floorplan. After placement,
# scan flops, repair buffers and the clock tree can add up to a third to the
# cell area, so 70% is allowed from placement on. Above that the legalizer
# moves cells far from their timing-driven spots and routing congests.
if {[regexp {(^|/)[12]_[^/]*\.odb$} $database]} {
  set stage "at the floorplan"
  set limit [expr {[info exists utilization] ? 100 * $utilization : 52.0}]
} else {
  set stage "after placement"
  set limit 70.0
}
set halo [expr {$design eq "sfe" ? $bank_halo : $macro_halo}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Cell and macro areas
# Fill is left out. Each macro is grown by its halo and clipped to the core.
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  incr macros
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  set west  [expr {max([$box xMin] - $grow, [$core xMin])}]
  set south [expr {max([$box yMin] - $grow, [$core yMin])}]
  set east  [expr {min([$box xMax] + $grow, [$core xMax])}]
  set north [expr {min([$box yMax] + $grow, [$core yMax])}]
  set macro_area   [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set blocked_area [expr {$blocked_area + double($east - $west) * ($north - $south) / $dbu / $dbu}]
}

set free_area [expr {$core_area - $blocked_area}]
if {$free_area <= 0} {
  puts "UTILIZATION FAIL $design: no free core area in $database"
  exit 1
}
set used [expr {100.0 * $cell_area / $free_area}]
set total [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core area            %10.1f um2" $core_area]
puts [format "macros with halos    %10.1f um2 (%d macros, halo %.2f um)" $blocked_area $macros $halo]
puts [format "free area            %10.1f um2" $free_area]
puts [format "standard cells       %10.1f um2" $cell_area]
puts [format "cells over free area %10.1f %%" $used]
puts [format "cells and macros     %10.1f %% of the core" $total]

# Result
if {$cell_area == 0} {
  puts "UTILIZATION FAIL $design: no standard cells in $database"
  exit 1
}
if {$used > $limit} {
  puts [format "UTILIZATION FAIL %s: %.1f%% %s, limit %.0f%% (%s)" $design $used $stage $limit $database]
  exit 1
}
puts [format "UTILIZATION PASS %s: %.1f%% %s, limit %.0f%% (%s)" $design $used $stage $limit $database]
