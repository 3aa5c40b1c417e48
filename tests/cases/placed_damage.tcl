read_db $::env(DB)
set block [ord::get_db_block]

# one sram moved onto another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
set target [lindex $macros 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM

# one cell cut from ground
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VSS]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    break
  }
}

# one register cut from its clock, so that its inputs are unconstrained
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

write_db $::env(DAMAGED)
