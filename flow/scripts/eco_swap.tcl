set input_db $::env(LEVEL_DIR)/5_4_fix.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_4_fix.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]

# last hold misses
# cells along the path take the next slower threshold voltage of the same layout, launch flop first, so
# that no wire changes. The repeaters of the fix stage came back from the router 8 ps later at FF than
# estimated and left two scan paths of column 7 short of hold (gather-eco-1).
set hold_margin 2.0
set setup_keep 50.0
set slower_vt {SL L L R}
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set swapped 0
foreach endpoint $endpoints {
  set cells {}
  foreach point [get_property [find_timing_paths -path_delay min -to [get_pins $endpoint]] points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [$pin instance]] [get_full_name $pin]
    }
  }
  foreach {cell output} $cells {
    if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} {
      break
    }
    if {[get_property [get_pins $output] slack_max] < $setup_keep} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> layout vt]} {
      continue
    }
    set slower [[ord::get_db] findMaster $layout[dict get $slower_vt $vt]]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    incr swapped
    puts [format "%s from %s to %s, hold at %s now %.1f ps" $cell $master [$slower getName] $endpoint \
      [get_property [get_pins $endpoint] slack_min]]
  }
}
puts "cells swapped: $swapped"

check_placement -verbose
write_db $::env(LEVEL_DIR)/5_5_swap.odb

set stage 5_5_swap
source $::env(FLOW_DIR)/scripts/route_reports.tcl
