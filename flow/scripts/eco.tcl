set input_db $::env(LEVEL_DIR)/5_2_route.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# starting point
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set violations {}
set drc_report $::env(LEVEL_DIR)/reports/5_2_route_drc.rpt
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend violations [string map {\\ ""} $name]
  }
  close $file
}
set violations [lsort -unique $violations]
puts "nets in router violations: [llength $violations]"

global_route -start_incremental

if {[info exists gate_enable_reach_um]} {
  source $::env(FLOW_DIR)/scripts/gate_enables.tcl
}

# extracted wires for the nets as routed, placement estimates for the nets that repair changes; read after
# the enable inverters go in, since an edit of the netlist with parasitics loaded stopped repair_design
# with EST-0104 (top-eco-1)
estimate_parasitics -placement
foreach spef_corner {slow fast} {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_2_route.spef
}

# slew and load limits on extracted wires first: detours in the detailed route left 51 pins of the
# gather's ingress over the 320 ps slew limit at SS, which repair at placement had met (gather-route-2)
# a level without repair after global route frees its test enable here as in its tree stage, so that the
# test enable's buffers are sized on their routed wires
set test_enable {}
if {[info exists global_route_repair] && !$global_route_repair} {
  set test_enable [get_ports -quiet scan_en]
}
if {[llength $test_enable] > 0} {
  unset_case_analysis $test_enable
}
repair_design
if {[llength $test_enable] > 0} {
  set_case_analysis 0 $test_enable
}

# last setup and hold misses on extracted wires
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

# wires of every net whose pins were touched are routed again, with the nets of the router's violations
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists gate_enable_old_nets]} {
  foreach net $gate_enable_old_nets {
    dict set touched [$net getName] $net
  }
}
foreach name $violations {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
# a level that caps the global router's passes against overflow caps them here too: on the top, 29,268
# nets routed again ran 35 minutes in the incremental global route without an end (top-eco-1)
if {[info exists congestion_iterations]} {
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
} else {
  global_route -end_incremental -allow_congestion
}

# markers that survive this many passes sit at macro pin edges, which more passes did not clear (context-route-2)
source $::env(FLOW_DIR)/scripts/eco_route.tcl
eco_detailed_route $::env(LEVEL_DIR)/reports/5_3_eco_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/5_3_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_3_eco.spef
foreach spef_corner {slow fast} {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_3_eco.spef
}
set stage 5_3_eco
source $::env(FLOW_DIR)/scripts/route_reports.tcl
