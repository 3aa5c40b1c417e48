set input_db $::env(LEVEL_DIR)/5_2_route.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# extracted wires of the detailed route at every corner loaded, placement estimates for the nets that
# repair changes. The constraints come after the parasitics, because the ports' reference register is
# chosen by its clock arrival when they are read, and sign-off chooses it on extracted wires.
proc read_routed {} {
  estimate_parasitics -placement
  foreach spef_corner $::corners {
    read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_2_route.spef
  }
  read_sdc $::env(SDC)
  repair_exceptions
  set_propagated_clock [all_clocks]
}
read_routed

proc report_corners {step} {
  foreach corner $::corners {
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $step $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_corners routed

# starting point
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock trim, before any repair, so that setup and hold are repaired against the trimmed tree
# the trim's edits leave the estimator out of step (EST-0104 at the next repair), so the parasitics and
# the constraints are read again, the extracted wires of the nets it changed without the moved pins
source $::env(FLOW_DIR)/scripts/clock_trim.tcl
read_routed
report_corners clock_trim

# clock pins over the 60 ps slew target at TT are left as the tree stage built them. A repeater halfway
# along each of the 18 leaves whose sinks lay 80 to 99 um from their driver met the target on estimates,
# but once routed those sinks arrived 25 to 45 ps later than the rest of the tree, and a larger buffer at
# the pad chains' ends brought their registers 30 to 40 ps earlier (top-eco-2).

# slew and load on the routed wires, with the test enable's buffers among them
# a tenth of the slew limit is kept back for the detours of the new route
set test_enable [get_ports scan_en]
unset_case_analysis $test_enable
repair_design -slew_margin 10
set_case_analysis 0 $test_enable
report_corners repair_design

# setup
# the worst quarter of the failing endpoints shares its cones with nearly all the rest, so repairing it
# clears most of them, and the remainder are clock gate enables fed from ready ports whose passes gain
# nothing (top-eco-2)
set setup_share 25
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_share -skip_last_gasp -skip_buffer_removal
report_corners setup

# hold at every corner loaded, then setup again on the paths that the hold buffers slowed
# one call of the repair stopped with RSZ-0064 at -49.2 ps at FF, and a second call met the 83 endpoints
# left under the margin (top-eco-2), so it is called again for as long as it gains
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::corners {sta::worst_slack -min -corner $corner}]]
}
set hold_margin 5
for {set round 1} {$round <= 4} {incr round} {
  set before [worst_hold]
  hold_repair $hold_margin
  report_corners hold_$round
  if {[worst_hold] >= $hold_margin || [worst_hold] <= $before} {
    break
  }
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_share -skip_last_gasp -skip_buffer_removal
report_corners setup_after_hold

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins were touched, listed for the route stage
# a cell swapped for another threshold voltage of the same layout keeps its wires
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    set layout [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
    if {[$inst getLocation] eq $location && [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""] eq $layout} {
      continue
    }
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $trim_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
set removed 0
dict for {name cell} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}
set file [open $::env(LEVEL_DIR)/5_3_eco_top_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts [format "cells added %d, moved or resized %d, removed %d; nets touched %d of %d (%.1f%%)" $added $resized \
  $removed [dict size $touched] $signal_nets [expr {100.0 * [dict size $touched] / $signal_nets}]]

global_connect
write_db $::env(LEVEL_DIR)/5_3_eco_top.odb
