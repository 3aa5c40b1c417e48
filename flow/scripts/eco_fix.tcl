set input_db $::env(LEVEL_DIR)/5_3_eco.odb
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

# extracted wires of the routed database, for every corner loaded
# the constraints are read after the parasitics, because the ports' reference register is chosen by its
# clock arrival when they are read, and sign-off chooses it on extracted wires
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_3_eco.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]

# starting point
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

# clock pins over the slew target at the typical corner
# a sink that hangs at the end of a long branch of its leaf net gets a repeater halfway between the leaf
# buffer and the sinks. The repeater takes about the wire delay that it saves, so the sink keeps its arrival.
set clock_slew_target 50.0
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_tags 0]
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -corner typical $pin
  set slews [sta::redirect_string_end]
  if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $slews -> rise fall]} {
    continue
  }
  if {max($rise, $fall) > $clock_slew_target} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    puts [format "clock pin %s at %.1f ps" [get_full_name $pin] [expr {max($rise, $fall)}]]
  }
}
set index 0
dict for {net_name pins} $slow_sinks {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $pins]) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $pins]) / 2}]]
  insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_repeat_$index -net_name clknet_repeat_$index
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts [format "%d sinks of %s behind a repeater at (%.1f, %.1f)" [llength $pins] $net_name $x $y]
  incr index
}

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

# long data nets
# a repair buffer of the gather's ingress stood 120 um from its three loads, which read 491 ps of slew on
# the extracted wires through the ECO stage's repair_design (gather-route-4). Each data net whose loads
# still break the slew limit gets a repeater halfway between its driver and those loads.
set data_buffer BUFx4_ASAP7_75t_[lindex $vt_tags 0]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_loads {}
foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict lappend slow_loads [$net getName] $pin
}
set index 0
dict for {net_name pins} $slow_loads {
  set net [[ord::get_db_block] findNet $net_name]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $pins]) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $pins]) / 2}]]
  insert_buffer -buffer_cell $data_buffer -net $net_name -load_pins $pins -location [list $x $y] \
    -buffer_name slew_repeat_$index -net_name slew_net_$index
  puts [format "%d loads of %s behind a repeater at (%.1f, %.1f)" [llength $pins] $net_name $x $y]
  incr index
}
puts "data nets given a repeater for slew: $index"

# last setup and hold misses
set hold_margin 2
repair_timing -setup -skip_last_gasp -skip_buffer_removal
hold_repair $hold_margin
if {![info exists shift_in_session] || $shift_in_session} {
  read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
  hold_repair $hold_margin
  read_sdc $::env(SDC)
  repair_exceptions
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal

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

# router markers at macro pins
# the router reached one address pin of both sub-bank 1 srams by a via from the layer above, whose
# enclosure overhangs the 24 nm pin into the macro's obstruction (context-route-3). The layer above such
# a pin is blocked while the net is routed again, so that the pin is reached along its own layer.
set markers {}
set marker_report $::env(LEVEL_DIR)/reports/5_3_eco_drc.rpt
if {[file exists $marker_report]} {
  set file [open $marker_report]
  set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} [read $file]]
  close $file
}
set blockages {}
set pin_clearance [ord::microns_to_dbu 0.05]
foreach {match sources layer_name} $markers {
  set macros {}
  set nets {}
  foreach source [split $sources " "] {
    if {[regexp {^inst:(.+)$} $source -> name] && [set inst [$block findInst $name]] ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {[regexp {^net:(.+)$} $source -> name] && [set net [$block findNet $name]] ne "NULL"} {
      lappend nets $net
      touch $net
    }
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $macros [$iterm getInst]] < 0} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry box_layer box
        if {$box_layer ne $layer} {
          continue
        }
        lappend blockages [odb::dbObstruction_create $block $above \
          [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
          [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
        puts "[$above getName] blocked over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for [$net getName]"
      }
    }
  }
}

# wires of every net whose pins were touched are routed again
# a cell swapped for another threshold voltage of the same layout keeps its wires, so that its gain is
# not lost to a new detour (a repair of full_ok[3] at +1 ps came back from the router at -25.5 ps,
# gather-route-3)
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
eco_detailed_route $::env(LEVEL_DIR)/reports/5_4_fix_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/5_4_fix.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_4_fix.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_4_fix.spef
}
set stage 5_4_fix
source $::env(FLOW_DIR)/scripts/route_reports.tcl
