set input_db $::env(LEVEL_DIR)/5_3_eco_top.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set file [open $::env(LEVEL_DIR)/5_3_eco_top_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file
# nets listed by an earlier run of the stage go into the same incremental route
source $::env(FLOW_DIR)/scripts/eco_route.tcl
set report $::env(LEVEL_DIR)/reports/5_4_eco_route_drc.rpt
set listed [eco_listed_nets $report]
puts "nets listed by earlier runs: [llength $listed]"
set touched [lsort -unique [concat $touched $listed]]
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set share [expr {100.0 * [llength $touched] / [llength $signal_nets]}]

# past this share of the nets, the whole design is routed again from the start: on the top, an
# incremental global route of 29,268 touched nets (34%) ran 63 minutes without an end (top-eco-1), where a
# whole global route takes four. The clock nets are routed again too, and on the top that moved its
# registers by 9 to 13 ps (medians, up to 37 ps) and opened hold paths that the repair had closed (top-eco-2).
# The clock trim sizes its pads on the routed clock wires, which a fresh route would change again, and with
# its 1,364 pads the repair of top-route-5 touched 7.2% of the nets.
set fresh_route_share 10.0
set congestion $::env(LEVEL_DIR)/reports/5_4_eco_route_congestion.rpt
file delete $congestion
if {$share > $fresh_route_share} {
  puts [format "%d of %d nets touched (%.1f%%): every signal wire routed again" [llength $touched] \
    [llength $signal_nets] $share]
  foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion -verbose
} else {
  puts [format "%d of %d nets touched (%.1f%%): those routed again" [llength $touched] [llength $signal_nets] $share]
  # global_route -start_incremental in a session of its own knows no routes and no changed nets: it rerouted
  # 0 nets, so the touched nets kept their old guides, and the 3,017 nets that the repair stage made had
  # none, which the detailed route passes over (top-route-9, -9c). Listed by add_net_to_route, a global route
  # routes only those nets and writes their guides, and the other nets keep theirs (3,017 nets in 49 s).
  set released 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
    grt::add_net_to_route $net
  }
  puts "touched nets routed again: $released with a wire, [expr {[llength $touched] - $released}] at most without"
  global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion
  set unguided {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "[llength $unguided] touched nets without a guide after the global route, first [lindex $unguided 0]"
  }
  # the detailed route then starts from no wire on any signal net, on those guides. Routed on over the
  # untouched wires, it stopped in each of four runs, three times on DRT-1231 at pins of untouched flops
  # and once on DRT-0206, each 20 to 35 minutes in (top-route-10)
  foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

set_thread_count $::env(ROUTE_THREADS)
eco_detailed_route $report [list -drc_report_iter_step 10 -verbose 1 -droute_end_iter $detail_route_iterations] 0
set drc_count [drt::detailed_route_num_drvs]
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] signal nets without a wire after the route, first [lindex $unrouted 0]"
}
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/5_4_eco_route.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_4_eco_route.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_4_eco_route.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
set stage 5_4_eco_route
source $::env(FLOW_DIR)/scripts/route_reports.tcl
