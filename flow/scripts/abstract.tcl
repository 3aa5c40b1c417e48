# views come from the placed database, or from a routed one with its parasitics once the tree is built.
# A floorplan database gives views before placement, with no parasitics at all.
set routed [info exists ::env(ABSTRACT_SPEF)]
set input_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$::env(LEVEL_DIR)/3_place.odb"}]
if {$routed} {
  set ::clock_tree_built 1
}
if {$::env(VIEW) eq "lef"} {
  set skip_sdc 1
}
source $::env(FLOW_DIR)/scripts/open.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]

if {$::env(VIEW) eq "lef"} {
  # every layer the partition routes on is blocked whole, so the top keeps to the layers above
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  # the clock port's driving cell would be counted into every arc of the model
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        set_drive 0 [get_ports [get_full_name $source]]
      }
    }
  }
  if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
  } else {
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    estimate_parasitics -placement
  }
  set view $view_dir/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $view

  if {!$routed} {
    # the placed partition has no clock tree yet, and its unbuffered clock nets come out as several
    # nanoseconds of insertion, so the clock tree paths are zeroed until the tree is built
    set file [open $view]
    set model [read $file]
    close $file
    set count [regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"} \
      $model {\10.0\20.0"} model]
    if {$count != 2} {
      error "expected a min and a max clock tree path in $view, found $count"
    }
    set file [open $view w]
    puts -nonewline $file $model
    close $file
  }
}
