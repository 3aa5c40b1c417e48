set input_db $::env(LEVEL_DIR)/4_cts.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

# settings of this stage alone, so that a change to them does not place the level again
if {[file exists $::env(FLOW_DIR)/$level/global_route.tcl]} {
  source $::env(FLOW_DIR)/$level/global_route.tcl
}

# a level may let legalisation move cells farther than the placer's default of 500 sites and 100 rows, for
# repeaters that repair puts over a partition
set legalize_options {}
if {[info exists legalize_displacement]} {
  set legalize_options [list -max_displacement $legalize_displacement]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells SDFH*]

# layers keep the share of tracks that the placer's routability model assumed
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

set congestion $::env(LEVEL_DIR)/reports/5_1_congestion.rpt
file delete $congestion
# overflow that is left is counted in the report and judged by the detailed router
if {![info exists congestion_iterations]} {
  set congestion_iterations 30
}
global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion -verbose

if {[info exists clock_rebalance] && $clock_rebalance} {
  # the placer's grid is set up first: insert_buffer legalizes through it and stopped on SIGFPE in a
  # session that had not placed
  detailed_placement
  source $::env(FLOW_DIR)/scripts/clock_balance.tcl
  detailed_placement
  global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion -verbose
}

# repair on global route parasitics
# at the top, repair_design on global-route parasitics ran 25 minutes without finishing its first pass
# (top-grt-6), so a level can leave its repair to the ECO stage on extracted wires
if {![info exists global_route_repair]} {
  set global_route_repair 1
}
if {$global_route_repair} {
  # repair_design leaves nets under case analysis alone, so the test enable, which fans out to every
  # clock gate, is freed while it runs and held at its functional value again after
  # with overflow left, each repeater's update of global-route parasitics reruns the router's overflow
  # passes, so a level can give its repair placement parasitics
  if {[info exists global_route_repair_parasitics] && $global_route_repair_parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  set test_enable [get_ports -quiet scan_en]
  unset_case_analysis $test_enable
  # on the gather this repair once stopped in the router's incremental update (GRT-0228, an edge's usage read
  # as 65535) and the stage wrote nothing (gather-route-1b); on that error the repair is made again on
  # placement parasitics and the design routed again from the start
  if {[catch {repair_design} message]} {
    puts "repair_design on global-route parasitics stopped: $message"
    puts "repair_design again on placement parasitics, then a new global route"
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 $test_enable
    detailed_placement {*}$legalize_options
    global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion -verbose
  } elseif {[info exists global_route_again] && $global_route_again} {
    set_case_analysis 0 $test_enable
  } else {
    set_case_analysis 0 $test_enable
    global_route -start_incremental
    detailed_placement {*}$legalize_options
    global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  }

  # on the top, repair_timing on global-route parasitics had not finished its first pass over 1,280
  # endpoints after 23 minutes (top-route-4), so a level can leave setup and hold to later stages
  if {![info exists global_route_timing_repair]} {
    set global_route_timing_repair 1
  }
  set hold_margin 5
  estimate_parasitics -global_routing
  if {$global_route_timing_repair} {
    repair_timing -setup -skip_last_gasp
    hold_repair $hold_margin
  }

  # scan shift
  # a chain hop between neighbouring flops is the shortest path there is, so hold is repaired with the
  # shift constraints as well, and the functional ones are read again after
  if {![info exists shift_in_session] || $shift_in_session} {
    read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
    hold_repair $hold_margin
    read_sdc $::env(SDC)
    repair_exceptions
  }

  if {$global_route_timing_repair} {
    repair_timing -setup -skip_last_gasp -skip_buffer_removal
  }
  # a level whose repair touches most of its nets routes them again from the start: on the top, an
  # incremental route of 29,268 touched nets ran 63 minutes without an end (top-eco-1), where a whole
  # global route takes four
  if {[info exists global_route_again] && $global_route_again} {
    detailed_placement {*}$legalize_options
    global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion -verbose
  } else {
    global_route -start_incremental
    detailed_placement {*}$legalize_options
    global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  }
}

# the kit's technology file has no antenna rules, so this finds nothing unless the rules change
if {![info exists antenna_check] || $antenna_check} {
  if {[check_antennas -report_file $::env(LEVEL_DIR)/reports/5_1_antennas.rpt] > 0} {
    repair_antennas -jumper_only -iterations 5
    check_antennas -report_file $::env(LEVEL_DIR)/reports/5_1_antennas.rpt
  }
}

check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/5_1_grt.odb

# overflowed gcells, one marker each in the congestion report
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
estimate_parasitics -global_routing
set stage 5_1_grt
source $::env(FLOW_DIR)/scripts/route_reports.tcl
