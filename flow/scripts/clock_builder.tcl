# tree builder
repair_clock_inverters
# dummy loads are left out: with two corners loaded the builder finds no layout master for them (CTS-0118)
if {![info exists cts_options]} {
  set cts_options {}
}
# long clock wires get repeaters after the tree is built, at most clock_wire_um apart where a level gives it
if {[info exists clock_wire_um]} {
  clock_tree_synthesis -sink_clustering_enable -dont_use_dummy_load -root_buf $buffer -buf_list $buffer {*}$cts_options
  repair_clock_nets -max_wire_length $clock_wire_um
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -root_buf $buffer \
    -buf_list $buffer {*}$cts_options
}

# far sinks
# the builder's h-tree behind a clock gate can leave a sink on a leaf buffer far from it: on the gather,
# 6 of column 2's 64 read registers stood 100 um west of the rest, their leaves spanned 140 um, and 30
# register clock pins saw 121.7 ps of slew at TT (gather-route-2). Every sink farther than sink_reach_um
# from its leaf buffer moves to the nearest leaf buffer of the same tree, all of which stand at the same
# depth, while that leaf has room. Sinks that no leaf reaches are grouped by distance, and each group gets a
# leaf buffer of its own among them, fed from the net ahead of the nearest leaf.
if {![info exists sink_reach_um]} {
  set sink_reach_um 25.0
}
set leaf_room 24
set leaves_by_tree {}
foreach net [$block getNets] {
  if {![regexp {^clknet_(?:\d+_\d+__leaf|leaf_\d+)_(.+)$} [$net getName] -> tree]} {
    continue
  }
  # a leaf drives sinks only: h-tree nets that drive the builder's own leaf buffers keep their loads
  set sinks_only [expr {[$net getFirstOutput] ne "NULL"}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE" &&
        [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
    }
  }
  if {$sinks_only} {
    dict lappend leaves_by_tree $tree $net
  }
}
set moved 0
set stray_groups 0
set reach [ord::microns_to_dbu $sink_reach_um]
dict for {tree nets} $leaves_by_tree {
  set places {}
  set loads {}
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict set places $net [list $x $y]
    dict set loads $net [expr {[llength [$net getITerms]] - 1}]
  }
  set strays {}
  foreach net $nets {
    lassign [dict get $places $net] own_x own_y
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set own [expr {abs($x - $own_x) + abs($y - $own_y)}]
      if {$own <= $reach} {
        continue
      }
      set best $net
      set best_distance $own
      foreach other $nets {
        lassign [dict get $places $other] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_distance && [dict get $loads $other] < $leaf_room} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best_distance > $reach} {
        lappend strays [list $sink $x $y $best]
        continue
      }
      $sink disconnect
      $sink connect $best
      dict incr loads $best
      dict incr loads $net -1
      incr moved
    }
  }
  while {[llength $strays] > 0} {
    lassign [lindex $strays 0] first_sink first_x first_y feed_leaf
    set group {}
    set rest {}
    foreach stray $strays {
      lassign $stray sink x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach && [llength $group] < $leaf_room} {
        lappend group $stray
      } else {
        lappend rest $stray
      }
    }
    set strays $rest
    set feed [[[$feed_leaf getFirstOutput] getInst] findITerm A]
    set feed_net [$feed getNet]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach stray $group {
      lassign $stray sink x y
      $sink disconnect
      $sink connect $feed_net
      lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set centre_y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell $buffer -net [$feed_net getName] -load_pins $pins \
      -location [list $centre_x $centre_y] -buffer_name clkbuf_stray_$stray_groups -net_name clknet_stray_$stray_groups
    puts [format "%d sinks of %s on a leaf of their own at (%.1f, %.1f)" [llength $group] $tree $centre_x $centre_y]
    incr stray_groups
  }
}
puts "sinks moved to a nearer leaf of their tree: $moved; groups out of every leaf's reach: $stray_groups"
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input ne "NULL" && $output ne "NULL" && [$input getNet] ne "NULL" && [$input getNet] eq [$output getNet]} {
    error "[$inst getName] drives its own input"
  }
}

# each sram clock pin gets a buffer of its own, fed from the net ahead of the leaf buffer nearest to the pin
# among the leaves of the flops that shared its clock, and placed halfway between that leaf and the pin, so
# that it arrives with those flops. Fed from the leaf of the nearest flop instead, and placed at the macro,
# two gather macros hung on a 95 um branch and came last, 65 ps after the mean (first tree of
# gather-route-2). Placed beside the leaf, three gather macros at the end of a long wire saw up to 86.6 ps
# of clock slew at TT.
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm flops
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    set leaf [[[$flop getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch [[$best findITerm A] getNet]
  lassign [$best getLocation] leaf_x leaf_y
  $iterm connect $branch
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $buffer -net [$branch getName] -load_pins $pin \
    -location [list [ord::dbu_to_microns [expr {($leaf_x + $x) / 2}]] [ord::dbu_to_microns [expr {($leaf_y + $y) / 2}]]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "%s/%s fed from %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$branch getName] [$best getName]]
  incr index
}

# partition clock pins
# each pin is fed from the net ahead of the tree's root by a line of buffers at most 90 um apart, from the
# end of that net nearer to the pin, so that the root's own net carries no long wire. Fed from the root's
# place, the gather's pin, which the trunk passes, hung on 77 um of wire back from the root (top-route-3).
# They are joined before any estimate, since parasitics go stale on a database edit.
proc chain_ahead {pins cell count location name} {
  set count [expr {min($count, 12)}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
      -location $location -buffer_name ${name}_$step -net_name clknet_${name}_$step
  }
}
if {[dict size $partition_pins] > 0} {
  set root [get_cells clkbuf_0_clk]
  set trunk [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $root]/A]]]
  lassign [db_location [sta::sta_to_db_inst $root]] root_x root_y
  set trunk_driver [$trunk getFirstOutput]
  if {$trunk_driver ne "NULL"} {
    lassign [db_location [$trunk_driver getInst]] feed_x feed_y
  } else {
    set feed_box [[lindex [[lindex [$trunk getBTerms] 0] getBPins] 0] getBBox]
    set feed_x [ord::dbu_to_microns [expr {([$feed_box xMin] + [$feed_box xMax]) / 2}]]
    set feed_y [ord::dbu_to_microns [$feed_box yMax]]
  }
  set index 0
  dict for {name entry} $partition_pins {
    lassign $entry iterm net
    $iterm connect $trunk
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set start_x $root_x
    set start_y $root_y
    if {abs($pin_x - $feed_x) + abs($pin_y - $feed_y) < abs($pin_x - $root_x) + abs($pin_y - $root_y)} {
      set start_x $feed_x
      set start_y $feed_y
    }
    set count [expr {max(1, int(ceil((abs($pin_x - $start_x) + abs($pin_y - $start_y)) / 90.0)))}]
    set load [get_pins $name/clk]
    for {set step $count} {$step >= 0} {incr step -1} {
      set fraction [expr {double($step) / $count}]
      set x [expr {$start_x + ($pin_x - $start_x) * $fraction}]
      set y [expr {$start_y + ($pin_y - $start_y) * $fraction}]
      insert_buffer -buffer_cell $buffer -net [$trunk getName] -load_pins $load -location [list $x $y] \
        -buffer_name clkbuf_partition_${index}_$step -net_name clknet_partition_${index}_$step
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
      set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    }
    puts "$name fed over $count buffers"
    incr index
  }
}

# early clock gates
# the builder balances gated branches coarsely, and on the gather some gates' registers arrived 50 ps
# ahead of the free-running ones (gather-route-2). Each gate whose registers arrive more than
# clock_gate_lead ps early on average gets buffers ahead of its clock pin, one at a time, until it is within
# that lead.
proc clock_gate_of {pin} {
  set upstream $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $upstream] -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return $cell
    }
    set upstream [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_sinks {}
set free_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set gate [clock_gate_of $pin]
  if {$gate eq ""} {
    lappend free_arrivals $arrival
  } else {
    dict lappend gate_sinks $gate $pin
  }
}
proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $cell]"
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
if {[llength $free_arrivals] > 0 && [info exists clock_gate_lead]} {
  set target [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
  set delay_cell BUFx4_ASAP7_75t_[lindex $vt_tags 0]
  set added 0
  dict for {gate pins} $gate_sinks {
    for {set step 0} {$step < 6} {incr step} {
      set lead [expr {$target - [mean_arrival $pins]}]
      if {$lead <= $clock_gate_lead} {
        break
      }
      set clock_pin [clock_pin_of $gate]
      set db_gate [sta::sta_to_db_inst $gate]
      lassign [$db_gate getLocation] gate_x gate_y
      insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins $clock_pin -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
        -buffer_name clkbuf_gate_delay_$added -net_name clknet_gate_delay_$added
      incr added
      estimate_parasitics -placement
    }
    puts [format "%s: registers %.1f ps after the free-running mean" [get_full_name $gate] [expr {[mean_arrival $pins] - $target}]]
  }
  puts "delay buffers ahead of clock gates: $added"
}

# late and early groups
# the builder hangs a clock gate on a stray leaf or behind its own delay buffers, and pads gated branches
# by its own estimate. On the gather a gate behind a stray leaf put column 5's write registers 36 ps after
# the mean, scheduler gates behind delay buffers came 22 to 25 ps after it, and leaves of column 4's write
# registers stood 21 ps ahead (gather-route-3 tree stage, 335 to 407 ps). Where a level gives
# clock_balance_ps, each gate and then each sram clock buffer whose sinks arrive that much after the mean
# gets one buffer less ahead of it, and each gate, sram clock buffer and leaf that arrives that much ahead
# gets delay buffers ahead of its input. The round runs twice, since every edit moves the mean, and the
# padding once more after it, for groups that the second round's moves left early.
if {[info exists clock_balance_ps]} {
  set delay_cell BUFx4_ASAP7_75t_[lindex $vt_tags 0]
  set step_delay 25.5
  # a hoisted pin takes a wire to the buffer ahead of its old driver, so it moves only where that buffer
  # stands within this reach; a leaf moved onto a gate's own net slowed every register of that gate
  set hoist_reach_um 40.0
  proc driver_of {pin} {
    return [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  }
  # a buffer that drives the pin alone is taken out, and a pin that shares its net moves to the net ahead
  # of that net's buffer. Removals and moves go in separate passes, because the parasitics estimator
  # stops on a net that one pass both edits and deletes (EST-0104).
  proc shorten {pin action reach} {
    set driver [driver_of $pin]
    if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]] || [get_full_name $driver] eq "clkbuf_0_clk"} {
      return 0
    }
    set net [get_nets -of_objects $pin]
    set alone [expr {[llength [get_pins -of_objects $net -filter "direction==input"]] == 1}]
    if {$action eq "remove" && $alone} {
      remove_buffers $driver
      return 1
    }
    if {$action ne "hoist" || $alone} {
      return 0
    }
    set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
    set feed [get_cells -quiet -of_objects [get_pins -quiet -of_objects $upper -filter "direction==output"]]
    if {$feed eq "" || ![string match BUF* [get_property $feed ref_name]]} {
      return 0
    }
    lassign [db_location [sta::sta_to_db_inst $feed]] feed_x feed_y
    lassign [db_location [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    if {abs($feed_x - $x) + abs($feed_y - $y) > $reach} {
      return 0
    }
    disconnect_pin [get_full_name $net] $pin
    connect_pin [get_full_name $upper] $pin
    return 1
  }
  # arrival midway between early and late at the slow corner, in ps, as the stage's reports give it
  proc slow_arrivals {} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
      dict for {pin corners} $pins {
        if {[dict exists $corners slow]} {
          dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}]
        }
      }
    }
    return $arrivals
  }
  set macro_pins {}
  foreach entry $macro_clocks {
    set iterm [lindex $entry 0]
    lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set padded 0
  set passes {gates remove gates hoist macros hoist gates pad macros pad leaves pad}
  foreach {group action} [concat $passes $passes {gates pad macros pad leaves pad}] {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [slow_arrivals]
    set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set owners {}
    dict for {pin arrival} $arrivals {
      set owner ""
      if {$group eq "gates"} {
        set owner [clock_gate_of $pin]
      } elseif {($group eq "macros") == ($pin in $macro_pins)} {
        set owner [driver_of $pin]
        if {$owner ne "" && ![string match BUF* [get_property $owner ref_name]]} {
          set owner ""
        }
      }
      if {$owner ne ""} {
        dict lappend owners [get_full_name $owner] $arrival
      }
    }
    set changed 0
    dict for {owner times} $owners {
      set gap [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      set cell [get_cells $owner]
      if {$group eq "gates"} {
        set input [clock_pin_of $cell]
      } else {
        set input [get_pins -of_objects $cell -filter "direction==input"]
      }
      if {$action ne "pad" && $gap > $clock_balance_ps} {
        incr changed [shorten $input $action $hoist_reach_um]
      } elseif {$action eq "pad" && -$gap > $clock_balance_ps} {
        set count [expr {max(1, int(round(-$gap / $step_delay)))}]
        chain_ahead $input $delay_cell $count [db_location [sta::sta_to_db_inst $cell]] clkbuf_balance_$padded
        incr padded
        incr changed
      }
    }
    puts [format "%s, %s: sinks %.1f ps on average before, %d changed" $group $action $target $changed]
  }
  estimate_parasitics -placement
  set arrivals [dict values [slow_arrivals]]
  puts [format "clock balance: sinks %.1f to %.1f ps at the slow corner" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# register groups
# the top's registers sit mostly behind clock gates, whose gate and subtree put them about 150 ps after the
# free-running ones (top-cts-2). Each group that arrives early, a gate's registers or the free registers of
# one leaf buffer, gets a chain of delay buffers sized in one step from the measured gap, ahead of the gate
# or of the registers split off the leaf, up to the mean of the gated registers.
if {[dict size $partition_pins] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set delay_cell BUFx4_ASAP7_75t_[lindex $vt_tags 0]
  # a BUFx4 in a chain adds about 25.5 ps at the slow corner
  set step_delay 25.5
  set gated {}
  set free {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 1.0 ||
        [dict exists $partition_clock_latency [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
      dict lappend free [get_nets -of_objects $pin] $pin
    } else {
      dict lappend gated $gate $pin
    }
  }
  set gated_pins {}
  dict for {gate pins} $gated {
    if {[get_full_name [get_property [lindex $pins 0] clocks]] eq "clk"} {
      lappend gated_pins {*}$pins
    }
  }
  set target [mean_arrival $gated_pins]

  # late gates
  # a gate whose registers arrive more than gate_lag_ps after the mean is hooked one level up the tree
  set late_gates {}
  dict for {gate pins} $gated {
    if {[get_full_name [get_property [lindex $pins 0] clocks]] eq "clk" &&
        [mean_arrival $pins] - $target > $gate_lag_ps} {
      lappend late_gates $gate
    }
  }
  set hoisted 0
  foreach gate $late_gates {
    set clock_pin [clock_pin_of $gate]
    set net [get_nets -of_objects $clock_pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if {![string match BUF* [get_property $driver ref_name]] || [get_full_name $driver] eq "clkbuf_0_clk"} {
      continue
    }
    set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
    disconnect_pin [get_full_name $net] $clock_pin
    connect_pin [get_full_name $upper] $clock_pin
    incr hoisted
  }
  estimate_parasitics -placement
  set target [mean_arrival $gated_pins]
  puts [format "gates hooked one level up: %d; gated registers %.1f ps on average" $hoisted $target]
  puts [format "gated registers %.1f ps on average, free registers %.1f ps" $target \
    [mean_arrival [concat {*}[dict values $free]]]]

  # behind the divider's gate the late latency of axil_clk is traced through the gate's enable register, so
  # that group is placed by its early arrival against the early arrival of the rest
  set early_target 0.0
  set early_count 0
  dict for {gate pins} $gated {
    if {[get_full_name [get_property [lindex $pins 0] clocks]] eq "clk"} {
      foreach pin $pins {
        set early_target [expr {$early_target + [get_property $pin arrival_min_rise]}]
        incr early_count
      }
    }
  }
  set early_target [expr {$early_target / $early_count}]
  # every gap is measured on one timing state before any chain goes in, since each insertion would
  # otherwise time the design again for the next group
  set gate_counts {}
  dict for {gate pins} $gated {
    if {[get_full_name [get_property [lindex $pins 0] clocks]] eq "clk"} {
      set gap [expr {$target - [mean_arrival $pins]}]
    } else {
      set early 0.0
      foreach pin $pins {
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
      }
      set gap [expr {$early_target - $early / [llength $pins]}]
      puts [format "%s: %s registers %.1f ps early" [get_full_name $gate] \
        [get_full_name [get_property [lindex $pins 0] clocks]] $gap]
    }
    lappend gate_counts $gate [expr {int(round($gap / $step_delay))}]
  }
  set free_counts {}
  dict for {net pins} $free {
    lappend free_counts $net [expr {int(round(($target - [mean_arrival $pins]) / $step_delay))}]
  }
  set added 0
  foreach {gate count} $gate_counts {
    if {$count > 0} {
      chain_ahead [clock_pin_of $gate] $delay_cell $count [db_location [sta::sta_to_db_inst $gate]] \
        clkbuf_gate_pad_$added
      incr added
    }
  }
  foreach {net count} $free_counts {
    if {$count > 0} {
      set pins [dict get $free $net]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
      chain_ahead $pins $delay_cell $count [db_location [sta::sta_to_db_inst $driver]] clkbuf_free_pad_$added
      incr added
    }
  }
  estimate_parasitics -placement
  set all_pins [concat $gated_pins [concat {*}[dict values $free]]]
  puts [format "register groups padded: %d; registers %.1f ps on average" $added [mean_arrival $all_pins]]

  # partition clock pins
  # a chain at each pin makes the partition's registers, its own latency after the pin, arrive at the mean
  # of the top's registers
  set target [mean_arrival $all_pins]
  set index 0
  dict for {name entry} $partition_pins {
    set pin [get_pins $name/clk]
    set latency [dict get $partition_clock_latency [get_property [get_cells $name] ref_name]]
    set count [expr {int(round(($target - $latency - [get_property $pin arrival_max_rise]) / $step_delay))}]
    lassign [[[sta::sta_to_db_inst [get_cells $name]] findITerm clk] getAvgXY] found pin_x pin_y
    if {$count > 0} {
      chain_ahead $pin $delay_cell $count [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        clkbuf_partition_pad_$index
    }
    incr index
  }
  estimate_parasitics -placement
  dict for {name entry} $partition_pins {
    set pin [get_pins $name/clk]
    set latency [dict get $partition_clock_latency [get_property [get_cells $name] ref_name]]
    puts [format "%s: pin at %.1f ps, registers near %.1f ps against %.1f ps" $name \
      [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $latency}] $target]
  }
}
