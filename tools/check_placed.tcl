# ============================================================================
# check_placed.tcl : constraint, macro and supply gates on a placed level
# ============================================================================

source flow/lib/flow.tcl
source flow/$design/setup.tcl

# Another database or SDC may be named, to see the gates fail on a bad input
set database $out/3_place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
set sdc constraints/$design.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}
read_db $database
read_libraries {SS}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Constraints that match nothing warn while the SDC is read
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*Warning*} $line]} {
    fail "constraint: $line"
  }
}

# Unconstrained endpoints. Scan data inputs wait for the chains, which are
# stitched after placement, so they are counted apart.
set_layer_parasitics
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set scan_inputs 0
foreach line [split $setup_messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match {*unconstrained endpoints*} $name]} {
    continue
  }
  if {[string match {*/SI} $name]} {
    incr scan_inputs
  } else {
    fail "unconstrained endpoint $name"
  }
}
puts "unconstrained scan data inputs before stitching: $scan_inputs"

# Macros placed legally and fixed
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
}

# Every supply pin on a supply net, and each supply net in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

if {$failures == 0} {
  puts "GATES PASS"
} else {
  puts "GATES FAIL $failures"
  exit 1
}
