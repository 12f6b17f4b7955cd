# A bad input for the frozen check: the start database with one SRAM moved by one site and
# one grid wire taken out
read_db $::env(ODP_FACTS_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus $status
    puts "eco_frozen_damage: moved [$inst getName]"
    break
  }
}
set swire [lindex [[$block findNet VDD] getSWires] 0]
set sbox [lindex [$swire getWires] 0]
puts "eco_frozen_damage: removed a VDD shape at [$sbox xMin] [$sbox yMin]"
if {[catch {odb::dbSBox_destroy $sbox}]} {
  odb::dbSWire_destroy $swire
}
write_db $::env(ODP_FACTS_BAD)
