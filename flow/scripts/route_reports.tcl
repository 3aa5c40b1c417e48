set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
set summary [open $reports/$stage.rpt w]

# cells and area
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *clkbuf* [$inst getName]]} {
      incr clock_buffers
    } elseif {[string match {*hold[0-9]*} [$inst getName]]} {
      incr hold_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $cell_count"
puts $summary "clock_buffers $clock_buffers"
puts $summary "hold_buffers $hold_buffers"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# setup at the slow corner, hold at the fast one
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -corner fast]]

# insertion delay to every flop and macro clock pin, midway between early and late arrival
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    foreach kind {flop macro} {
      set $kind {}
    }
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set time [expr {[dict get $corners $corner] * 1e12}]
      if {[[[$pin instance] cell] name] in $macro_masters} {
        lappend macro $time
      } else {
        lappend flop $time
      }
    }
    set every [concat $flop $macro]
    if {[llength $every] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$every]
    set high [tcl::mathfunc::max {*}$every]
    puts $summary [format "clock_%s_%s_insertion_min_ps %.1f" $clock $corner $low]
    puts $summary [format "clock_%s_%s_insertion_max_ps %.1f" $clock $corner $high]
    puts $summary [format "clock_%s_%s_skew_ps %.1f" $clock $corner [expr {$high - $low}]]
    if {[llength $macro] > 0} {
      puts $summary [format "clock_%s_%s_macro_insertion_ps %.1f %.1f" $clock $corner \
        [tcl::mathfunc::min {*}$macro] [tcl::mathfunc::max {*}$macro]]
    }
  }
}

# routing figures the stage has
if {[info exists overflow]} {
  puts $summary "overflow_gcells $overflow"
}
if {[info exists drc_count]} {
  puts $summary "drc_count $drc_count"
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/${stage}_hold.rpt
sta::redirect_file_begin $reports/${stage}_clock.rpt
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
sta::redirect_file_begin $reports/${stage}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
