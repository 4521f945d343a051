# ==============================================================================
# supply_pins.tcl           Supply pins at the west strap ends
# ==============================================================================

# The east edge carries no pins of any kind, so VDD and VSS enter only at the
# west ends of the met5 straps. Each pin is one strap width long.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set met5  [$tech findLayer met5]
set die_x0 [[$block getDieArea] xMin]

foreach {net_name sig_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $sig_type

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $sig_type
  $bterm setSpecial

  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box xMin] != $die_x0} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [expr {[$box xMin] + [$box getDY]}] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "$net_name has no met5 strap at the west edge"
  }
  puts "supply_pins: $net_name $count pins on met5 at the west edge"
}
