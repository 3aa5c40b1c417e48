set input_db $::env(LEVEL_DIR)/2_1_floorplan.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# macro rows and stacks, flush with the core edge at their corner
set track_y [expr {[info exists macro_track_y] ? $macro_track_y : 0.048}]
foreach group $macro_groups {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [dict get $group cells] [$inst getName]]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  if {[llength $macros] == 0} {
    error "no macro matches [dict get $group cells]"
  }
  set corner [dict get $group corner]
  set direction [dict get $group direction]
  set inset [dict get $group inset]
  if {![string is double $inset]} {
    set inset [[odb::dbDoubleProperty_find $block $inset] getValue]
  }
  set master [[lindex $macros 0] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set gap [dict get $group gap]
  # even: a gap before every macro; spread: one more gap after the last. A weight after either widens
  # the first gap by that factor.
  if {[lindex $gap 0] in {even spread}} {
    set first [expr {[llength $gap] > 1 ? [lindex $gap 1] : 1.0}]
    set span [expr {$direction in {east west} ? $core_x1 - $core_x0 : $core_y1 - $core_y0}]
    set size [expr {$direction in {east west} ? $width : $height}]
    set gaps [expr {[llength $macros] - 1 + $first + ([lindex $gap 0] eq "spread")}]
    set gap [expr {($span - [llength $macros] * $size) / $gaps}]
    set inset [expr {$first * $gap}]
  }
  set x [expr {[string index $corner 1] eq "w" ? $core_x0 : $core_x1 - $width}]
  set y [expr {[string index $corner 0] eq "s" ? $core_y0 : $core_y1 - $height}]
  switch $direction {
    east { set x [expr {$x + $inset}]; set dx [expr {$width + $gap}]; set dy 0 }
    west { set x [expr {$x - $inset}]; set dx [expr {-$width - $gap}]; set dy 0 }
    down { set y [expr {$y - $inset}]; set dx 0; set dy [expr {-$height - $gap}] }
    up   { set y [expr {$y + $inset}]; set dx 0; set dy [expr {$height + $gap}] }
  }
  foreach macro $macros {
    # keep the macro's pins on their tracks: round toward the core
    set snapped_y [expr {$dy > 0 || [string index $corner 0] eq "s" ? ceil($y / $track_y) : floor($y / $track_y)}]
    set snapped_y [format %.3f [expr {$snapped_y * $track_y}]]
    place_macro -macro_name [$macro getName] -location [list [format %.3f $x] $snapped_y] \
      -orientation [dict get $group orient]
    $macro setPlacementStatus FIRM
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# rows cut around the macros, then well taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# keep-outs along the macro pin edges for pin access and hold buffers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_keepout_masters} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set region [list [expr {$x0 - $pin_keepout_width}] $y0 $x0 $y1]
  } else {
    set region [list $x1 $y0 [expr {$x1 + $pin_keepout_width}] $y1]
  }
  create_blockage -region $region -soft
}

write_db $::env(LEVEL_DIR)/2_2_macros.odb
