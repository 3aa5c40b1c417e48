source $::env(FLOW_DIR)/scripts/open.tcl

# scan flops in place of the plain ones, before the core is sized from their area
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# areas from the synthesized netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# core outline, snapped to sites and rows
set site_width 0.054
set row_height 0.270
if {[info exists partition_row]} {
  # top: partitions in a row on the north, the gather on the south, bands west and east
  set east_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach pattern $east_band_cells {
      if {![$master isBlock] && [string match $pattern [$inst getName]]} {
        set east_area [expr {$east_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  set west_area [expr {$cell_area - $east_area}]
  set row_width 0.0
  set row_depth 0.0
  foreach inst [$block getInsts] {
    if {![string match $partition_row [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set row_width [expr {$row_width + [ord::dbu_to_microns [$master getWidth]] + $channel}]
    set row_depth [expr {max($row_depth, [ord::dbu_to_microns [$master getHeight]])}]
  }
  set row_width [expr {$row_width - $channel}]
  set south [[$block findInst $south_partition] getMaster]
  set south_depth [ord::dbu_to_microns [$south getHeight]]
  set partition_width [expr {max($row_width, [ord::dbu_to_microns [$south getWidth]])}]

  # height that gives the aspect ratio with both bands at their utilization over the full height:
  # aspect * H^2 + (2 margin (aspect - 1) - partition width) * H - band area = 0
  set band_area [expr {$west_area / $west_band_utilization + $east_area / $east_band_utilization}]
  set linear [expr {$partition_width + 2 * $core_margin * (1 - $aspect_ratio)}]
  set core_height [expr {($linear + sqrt($linear * $linear + 4 * $aspect_ratio * $band_area)) / (2 * $aspect_ratio)}]
  set core_height [expr {max($core_height, $row_depth + $channel + $south_depth)}]
  # a frozen outline gives the height, and the west band takes what the partitions and the east band leave
  if {[info exists frozen_die]} {
    set core_height [expr {[lindex $frozen_die 1] - 2 * $core_margin}]
  }
  set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
  set middle_band [expr {$core_height - $row_depth - $south_depth}]

  set west_band [expr {max($west_band_min, $west_area / ($west_band_utilization * $core_height))}]
  set east_band [expr {max($east_band_min, $east_area / ($east_band_utilization * $core_height))}]
  set east_band [expr {ceil($east_band / $site_width) * $site_width}]
  if {[info exists frozen_die]} {
    set west_band [expr {[lindex $frozen_die 0] - 2 * $core_margin - $partition_width - $east_band}]
    set west_band [expr {floor($west_band / $site_width + 1e-6) * $site_width}]
  } else {
    set west_band [expr {ceil($west_band / $site_width) * $site_width}]
  }
  set core_width [expr {$west_band + $partition_width + $east_band}]
  puts [format "bands: west %.2f um for %.1f um2, east %.2f um for %.1f um2, middle %.2f um" \
    $west_band $west_area $east_band $east_area $middle_band]
} else {
  # partition: width from the row above or below, height from area or from a frozen outline
  set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
  if {[info exists frozen_die]} {
    set core_height [expr {[lindex $frozen_die 1] - 2 * $core_margin}]
  }
  puts [format "start utilization %.0f%%" [expr {100 * $utilization}]]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $core_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100 * $core_utilization}]]
odb::dbDoubleProperty_create $block start_utilization_pct [expr {100 * $core_utilization}]
if {[info exists partition_row]} {
  set west_utilization [expr {100 * $west_area / ($west_band * $core_height)}]
  set east_utilization [expr {100 * $east_area / ($east_band * $core_height)}]
  puts $report [format "west_band_um %.3f" $west_band]
  puts $report [format "east_band_um %.3f" $east_band]
  puts $report [format "middle_band_um %.3f" $middle_band]
  puts $report [format "aspect_ratio %.3f" [expr {$die_width / $die_height}]]
  puts $report [format "west_band_utilization_pct %.2f" $west_utilization]
  puts $report [format "east_band_utilization_pct %.2f" $east_utilization]
  odb::dbDoubleProperty_create $block west_band_um $west_band
  odb::dbDoubleProperty_create $block east_band_um $east_band
  odb::dbDoubleProperty_create $block middle_band_um $middle_band
  odb::dbDoubleProperty_create $block west_band_utilization_pct $west_utilization
  odb::dbDoubleProperty_create $block east_band_utilization_pct $east_utilization
}
close $report

write_db $build/2_1_floorplan.odb
