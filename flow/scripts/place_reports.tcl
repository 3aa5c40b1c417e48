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

# top: placed utilization of each band, cells counted where their centre lies
if {[info exists partition_row]} {
  set row_x0 1e9
  set row_x1 0.0
  set row_y0 1e9
  foreach inst [$block getInsts] {
    if {[string match $partition_row [$inst getName]]} {
      set box [$inst getBBox]
      set row_x0 [expr {min($row_x0, [ord::dbu_to_microns [$box xMin]])}]
      set row_x1 [expr {max($row_x1, [ord::dbu_to_microns [$box xMax]])}]
      set row_y0 [expr {min($row_y0, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
  set south_box [[$block findInst $south_partition] getBBox]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set south_y1 [ord::dbu_to_microns [$south_box yMax]]
  set bands [dict create \
    west [list $core_x0 $core_y0 [expr {min($row_x0, [ord::dbu_to_microns [$south_box xMin]])}] $core_y1] \
    east [list [expr {max($row_x1, [ord::dbu_to_microns [$south_box xMax]])}] $core_y0 $core_x1 $core_y1] \
    middle [list $row_x0 $south_y1 $row_x1 $row_y0] \
    channels [list $row_x0 $row_y0 $row_x1 $core_y1]]
  set band_report [open $reports/bands.rpt w]
  puts $band_report [format "%-9s %-32s %10s %10s %10s %6s" band box_um free_um2 cells cell_um2 util]
  dict for {band box} $bands {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    set count 0
    set used 0.0
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      set ix0 [ord::dbu_to_microns [$inst_box xMin]]
      set iy0 [ord::dbu_to_microns [$inst_box yMin]]
      set ix1 [ord::dbu_to_microns [$inst_box xMax]]
      set iy1 [ord::dbu_to_microns [$inst_box yMax]]
      if {[[$inst getMaster] isBlock]} {
        set overlap_x [expr {min($x1, $ix1) - max($x0, $ix0)}]
        set overlap_y [expr {min($y1, $iy1) - max($y0, $iy0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set free [expr {$free - $overlap_x * $overlap_y}]
        }
        continue
      }
      set x [expr {($ix0 + $ix1) / 2}]
      set y [expr {($iy0 + $iy1) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr count
        set used [expr {$used + ($ix1 - $ix0) * ($iy1 - $iy0)}]
      }
    }
    puts $band_report [format "%-9s %-32s %10.1f %10d %10.1f %5.1f%%" $band \
      [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] $free $count $used [expr {100 * $used / $free}]]
  }
  close $band_report
}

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
