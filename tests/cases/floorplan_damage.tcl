read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a west sram turned with its pins away from the centre
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# a request pin moved to the north edge
set die [$block getDieArea]
set bterm [$block findBTerm {req_valid[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2 / 48 * 48 + 12}]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 200}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED

# the pin-edge keep-out of one sram removed
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

# one scan chain port pair lost
odb::dbBTerm_destroy [$block findBTerm {scan_in[7]}]
odb::dbBTerm_destroy [$block findBTerm {scan_out[7]}]

write_db $::env(DAMAGED)
