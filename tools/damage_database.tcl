# ============================================================================
# damage_database.tcl : broken database copies for check self-tests
# ============================================================================

set fault  $::env(FAULT)
set target $::env(TARGET_DB)
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {

  slvt {
    # Every second logic cell to its SLVT twin
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [string match TAPCELL* $name]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [incr count] % 2 == 0} {
        $inst swapMaster $master
      }
    }
  }

  utilization {
    # Unplaced buffers of 80% of the core area added
    set master [$db findMaster BUFx16f_ASAP7_75t_L]
    set core [$block getCoreArea]
    set wanted [expr {0.8 * [$core dx] * [$core dy]}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    for {set index 0} {$index * $area < $wanted} {incr index} {
      odb::dbInst_create $block $master damage_filler_$index
    }
  }

  channel {
    # Bank 0 moved 6 um west, which widens its channel to bank 1
    set inst [$block findInst u_bank0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - round(6.0 * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }

  default {
    error "damage_database: unknown fault $fault"
  }
}

write_db $target
puts "damage_database: $fault copy in $target"
