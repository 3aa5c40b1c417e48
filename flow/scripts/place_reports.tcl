set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# utilization and cell counts
set cell_count 0
set flop_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flop_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

set summary [open $reports/place.rpt w]
puts $summary [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "macros $macro_count"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary

# worst paths, one per endpoint, with their depth in cells
set paths [open $reports/worst_paths.rpt w]
puts $paths [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      lappend cells [get_full_name $inst]
    }
  }
  set depth [expr {[llength [lsort -unique $cells]] - 1}]
  puts $paths [format "%-8s %-5d %-60s %s" [sta::format_time [$path_end slack] 1] $depth \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
close $paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/worst_paths_full.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt

# layout picture
gui::show "source $::env(FLOW_DIR)/scripts/picture.tcl" false
