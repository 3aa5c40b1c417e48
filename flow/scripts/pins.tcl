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

# clock pin at the middle of its edge, or at the fraction of the edge given
set clock_edge [lindex $clock_pin 1]
set clock_layer [lindex $clock_pin 2]
set clock_fraction [expr {[llength $clock_pin] > 3 ? [lindex $clock_pin 3] : 0.5}]
set clock_width [expr {[[[ord::get_db_tech] findLayer $clock_layer] getWidth] / double([$block getDbUnitsPerMicron])}]
if {$clock_edge in {bottom top}} {
  set clock_x [expr {round($die_width * $clock_fraction / 0.048) * 0.048 + 0.012}]
  set clock_y [expr {$clock_edge eq "bottom" ? 0.0 : $die_height}]
  set clock_size [list $clock_width 0.2]
} else {
  set clock_x [expr {$clock_edge eq "left" ? 0.0 : $die_width}]
  set clock_y [expr {round($die_height * $clock_fraction / 0.064) * 0.064 + 0.016}]
  set clock_size [list 0.2 $clock_width]
}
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

# the rough placement served the pins only
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db $::env(LEVEL_DIR)/2_3_pins.odb
