# last misses after the close stage, on its routed database and extraction
# The close stage's routed result missed setup by 44.0 ps at an input behind a chain of hold buffers
# (page_drained[9]), by 14.5 ps at egr_done_tag[5] and by up to 12.7 ps at the request registers whose leaf
# buffers it moved, and hold by 9.1 ps at FF on scan hops of the columns (gather-route-8). These few
# endpoints are repaired with margins, and only the nets of the cells that change are routed again.
set input_db $::env(LEVEL_DIR)/5_6_close.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# extracted wires first, then the constraints, as sign-off reads them
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_6_close.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]

proc slack_summary {label} {
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner typical]]
}
slack_summary "start"

set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

global_route -start_incremental

# hold buffers on failing setup paths
# hold repair on placement estimates left some port paths with far more delay than their hold check
# needs (in_data[166] had 105 ps to spare at FF and missed setup at SS by 26.8 ps, gather-route-3).
# Buffers go while the hold slack through them at any corner keeps hold_keep.
set hold_keep 30.0
# path ends go stale at the next timing query, so the paths' hold buffers are listed before any is judged
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set outputs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" &&
        [string match {hold[0-9]*} [get_name [$pin instance]]]} {
      lappend outputs [get_full_name $pin]
    }
  }
  lappend failing $outputs
}
set surplus {}
foreach outputs $failing {
  set candidates {}
  foreach output $outputs {
    set pin [get_pins $output]
    set delay 0.0
    set previous ""
    set hold_path [find_timing_paths -path_delay min -through $pin]
    if {[llength $hold_path] == 0} {
      continue
    }
    foreach point [get_property $hold_path points] {
      set arrival [get_property $point arrival]
      if {[get_full_name [get_property $point pin]] eq $output && $previous ne ""} {
        set delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    lappend candidates [list [get_full_name [$pin instance]] $delay [get_property $pin slack_min]]
  }
  set removed 0.0
  set slack 1e9
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name delay candidate_slack
    set floor [expr {min($slack, $candidate_slack)}]
    if {$removed + $delay <= $floor - $hold_keep && ![dict exists $surplus $name]} {
      dict set surplus $name $delay
      set removed [expr {$removed + $delay}]
      set slack $floor
    }
  }
}
# each removed buffer's loads join its input net. remove_buffers declined these (RSZ-0026, 0 removed).
dict for {name delay} $surplus {
  set buffer [sta::sta_to_db_inst [get_cells $name]]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  touch $input
  puts [format "hold buffer %s removed, %.1f ps on its hold path" $name $delay]
}

# a netlist edit under loaded parasitics stops the repair with EST-0104, so parasitics are set again: the
# nets that took a removed buffer's loads get placement estimates, every other net its extraction
set spef_file $::env(LEVEL_DIR)/5_6_close.spef
if {[dict size $touched] > 0} {
  set spef_file $::env(LEVEL_DIR)/reports/5_7_last_kept.spef
  exec python3 $::env(FLOW_DIR)/scripts/spef_drop.py $::env(LEVEL_DIR)/5_6_close.spef $spef_file {*}[dict keys $touched]
}
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $spef_file
}
slack_summary "surplus hold buffers removed"

# the close stage's route drew its repaired paths up to 35 ps longer than its estimate at SS and its hold
# up to 16 ps shorter at FF, so these margins cover the same again
set setup_margin 35
set hold_margin 18
set setup_options {-skip_last_gasp -skip_buffer_removal -skip_buffering}
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
slack_summary "setup repaired"
hold_repair $hold_margin
if {![info exists shift_in_session] || $shift_in_session} {
  read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
  hold_repair $hold_margin
  read_sdc $::env(SDC)
  repair_exceptions
}
slack_summary "hold repaired"
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
slack_summary "estimated"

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

# wires of every net whose pins were touched are routed again; a threshold-voltage swap keeps its wires
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    set layout [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
    if {[regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""] eq $layout && [$inst getLocation] eq $location} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion

source $::env(FLOW_DIR)/scripts/eco_route.tcl
eco_detailed_route $::env(LEVEL_DIR)/reports/5_7_last_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/5_7_last.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_7_last.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_7_last.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
slack_summary "routed"
set stage 5_7_last
source $::env(FLOW_DIR)/scripts/route_reports.tcl
