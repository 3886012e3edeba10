# ============================================================================
# scan.tcl : scan flop replacement and clock gate test enables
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
