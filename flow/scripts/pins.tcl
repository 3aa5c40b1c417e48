set input_db $::env(LEVEL_DIR)/2_2_macros.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# bus slices written as name[lo:hi]
proc expand_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
  }
  return $names
}

# clock pin at the middle of its edge, at the fraction of the edge given, or facing the clock pin of the
# macro named, on a track of its layer
set clock_edge [lindex $clock_pin 1]
set clock_layer [lindex $clock_pin 2]
set clock_place [expr {[llength $clock_pin] > 3 ? [lindex $clock_pin 3] : 0.5}]
set clock_layer_db [[ord::get_db_tech] findLayer $clock_layer]
set clock_width [expr {[$clock_layer_db getWidth] / double([$block getDbUnitsPerMicron])}]
set clock_grid [$block findTrackGrid $clock_layer_db]
proc on_track {value pattern} {
  lassign $pattern origin count step
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  return [expr {round(($value - $origin) / $step) * $step + $origin}]
}
if {[string is double -strict $clock_place]} {
  set clock_at [expr {$clock_place * ($clock_edge in {bottom top} ? $die_width : $die_height)}]
} else {
  set facing [$block findInst $clock_place]
  if {$facing eq "NULL" || [$facing findITerm clk] eq "NULL"} {
    error "no macro $clock_place with a clk pin to face"
  }
  set facing_box [[$facing findITerm clk] getBBox]
  set clock_at [ord::dbu_to_microns [expr {$clock_edge in {bottom top} ? \
    ([$facing_box xMin] + [$facing_box xMax]) / 2 : ([$facing_box yMin] + [$facing_box yMax]) / 2}]]
}
if {$clock_edge in {bottom top}} {
  set clock_x [on_track $clock_at [$clock_grid getGridPatternX 0]]
  set clock_y [expr {$clock_edge eq "bottom" ? 0.0 : $die_height}]
  set clock_size [list $clock_width 0.2]
} else {
  set clock_x [expr {$clock_edge eq "left" ? 0.0 : $die_width}]
  set clock_y [on_track $clock_at [$clock_grid getGridPatternY 0]]
  set clock_size [list 0.2 $clock_width]
}
puts [format "clock pin %s on %s at (%.3f, %.3f)" [lindex $clock_pin 0] $clock_layer $clock_x $clock_y]
place_pin -pin_name [lindex $clock_pin 0] -layer $clock_layer -location [list $clock_x $clock_y] \
  -pin_size $clock_size -force_to_die_boundary

# interface groups on their edge spans
foreach group $pin_groups {
  set edge [dict get $group edge]
  set span [expr {$edge in {bottom top} ? $die_width : $die_height}]
  set from [format %.3f [expr {[lindex [dict get $group span] 0] * $span}]]
  set to [format %.3f [expr {[lindex [dict get $group span] 1] * $span}]]
  set names [expand_pins [dict get $group pins]]
  if {[llength $names] == 0} {
    error "no port matches [dict get $group pins]"
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}

# cells roughly placed first, so that pins land near their logic
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -corner_avoidance $pin_corner_avoidance

# even spread
# pins placed beside their logic crowd the part of an edge next to it: the top's 1,800 west pins sat
# between y = 20 and 95 um, and their wires overflowed 5,400 horizontal tracks within 12 um of the edge
# (top-grt-6). On the edges named, the pins keep their order and layer and are spread evenly over the
# group's span.
if {[info exists pin_spread_edges]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach group $pin_groups {
    set edge [dict get $group edge]
    if {$edge ni $pin_spread_edges} {
      continue
    }
    set upright [expr {$edge in {left right}}]
    set span [expr {$upright ? $die_height : $die_width}]
    lassign [dict get $group span] low high
    set pins {}
    foreach name [expand_pins [dict get $group pins]] {
      set bterm [$block findBTerm $name]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set along [expr {$upright ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      lappend pins [list $name $along [[$box getTechLayer] getName] \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] \
        [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    set pins [lsort -integer -index 1 $pins]
    set step [expr {($high - $low) * $span / [llength $pins]}]
    set index 0
    foreach pin $pins {
      lassign $pin name along layer width height x y
      set position [expr {$low * $span + ($index + 0.5) * $step}]
      if {$upright} {
        set y $position
      } else {
        set x $position
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
      incr index
    }
    puts [format "pins spread on the %s edge: %d, %.3f um apart" $edge [llength $pins] $step]
  }
}

# the rough placement served the pins only
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db $::env(LEVEL_DIR)/2_3_pins.odb
