set block [ord::get_db_block]
set reach [ord::microns_to_dbu $gate_enable_reach_um]

proc gate_enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc gate_enable_source {net} {
  set inst [gate_enable_driver $net]
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set inst [gate_enable_driver $net]
  }
  return [list $inst $net]
}
proc gate_enable_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# clock gate enables fetched from afar
# an enable that is computed beside its gate, carried off to an inverter that the rest of its fanout
# shares and brought back, gets an inverter of its own beside the gate. g_pull[6]'s pull gate took its
# enable from an inverter 250 um east beside the read pointers and missed setup by 210 ps (top-cts-3).
set cloned 0
set gate_enable_old_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [$gate findITerm ENA]
  if {[$enable getNet] eq "NULL"} {
    continue
  }
  lassign [gate_enable_source [$enable getNet]] logic logic_net
  if {$logic eq "NULL" || ![string match INV* [[$logic getMaster] getName]] ||
      [gate_enable_distance $logic $gate] <= $reach} {
    continue
  }
  lassign [gate_enable_source [[$logic findITerm A] getNet]] source source_net
  if {$source eq "NULL" || [gate_enable_distance $source $gate] > $reach} {
    continue
  }
  set inverter [odb::dbInst_create $block [$logic getMaster] "gate_enable_inv_$cloned"]
  set net [odb::dbNet_create $block "gate_enable_$cloned"]
  [$inverter findITerm A] connect $source_net
  [$inverter findITerm Y] connect $net
  lappend gate_enable_old_nets [$enable getNet]
  $enable disconnect
  $enable connect $net
  lassign [$gate getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  puts [format "clock gate %s: enable from a new inverter beside it, fed by %s, in place of %s %.1f um away" \
    [$gate getName] [$source getName] [$logic getName] [ord::dbu_to_microns [gate_enable_distance $logic $gate]]]
  incr cloned
}
puts "clock gate enables given an inverter of their own: $cloned"
