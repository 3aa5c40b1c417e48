set input_db $::env(LEVEL_DIR)/5_2_route.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# extracted wires of the detailed route at every corner loaded, placement estimates for the nets that
# repair changes. The constraints come after the parasitics, because the ports' reference register is
# chosen by its clock arrival when they are read, and sign-off chooses it on extracted wires.
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_2_route.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]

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

# clock leaves that are slow from their length
# a leaf whose slow sinks hang farther than the tree's sink reach from their driver gets a repeater halfway
# between the driver and the sinks' centre. On g_pull[5]'s entry 3 (sinks 95 um from their repeater) that
# took the slew at TT from 148.6 to 50.9 ps and moved the sinks by +8 ps at SS and none at TT (top-eco-2).
# Leaves that are slow from their load alone, the pad chains' last buffers among them, are left as they are,
# because a larger buffer there brought their registers 30 to 40 ps earlier.
set clock_slew_target 60.0
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_tags 0]
set reach [ord::microns_to_dbu $sink_reach_um]
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -corner typical $pin
  set slews [sta::redirect_string_end]
  if {[regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $slews -> rise fall] && max($rise, $fall) > $clock_slew_target} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# the incremental router is opened before the netlist changes with parasitics loaded, as in the ECO stage
global_route -start_incremental
set split 0
dict for {net_name pins} $slow_sinks {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  set far 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far <= $reach} {
    continue
  }
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $pins]) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $pins]) / 2}]]
  insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $loads -location [list $x $y] \
    -buffer_name clkbuf_split_$split -net_name clknet_split_$split
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  puts [format "%d sinks of %s behind a repeater at (%.1f, %.1f), %.1f um from the farthest" [llength $loads] \
    $net_name $x $y [ord::dbu_to_microns $far]]
  incr split
}
puts "clock leaves split: $split"
report_corners clock_split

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
# one call of the repair stopped with RSZ-0064 and left 232 endpoints at FF (-49.2 ps), and a second call
# met them all in half a minute (top-eco-2), so it is called again for as long as it gains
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
