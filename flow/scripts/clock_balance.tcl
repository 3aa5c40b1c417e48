# register groups balanced again on global-route parasitics
# the tree stage pads each early register group with a chain of buffers, sized on placement estimates,
# and the routed clock nets came out up to 175 ps apart from them (top-route-3: g_lane[3]'s
# head_request[7] clocked at 725.9 ps and its capture register in u_crossbar at 520.0 ps, both behind
# six pad buffers). Each group's mean arrival is measured here on the routed clock nets against the
# mean of all the level's own registers, and its chain loses or gains the buffers that its gap comes to.
set block [ord::get_db_block]
set pad_pattern {(^|/)clkbuf_(free|gate)_pad_}
# a BUFx4 in a chain adds about 25.5 ps at the slow corner
set pad_step 25.5
set pad_cell BUFx4_ASAP7_75t_[lindex $vt_tags 0]

proc balance_is_pad {inst} {
  return [regexp $::pad_pattern [$inst getName]]
}
proc balance_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
# registers clocked through a net, across buffers and clock gates
proc balance_registers {net} {
  set registers {}
  set front [list $net]
  while {[llength $front] > 0} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set name [$master getName]
      if {[string match BUF* $name]} {
        lappend front [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $name]} {
        lappend front [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $registers
}
proc balance_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 1.0} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# chains: from each last pad buffer back to the first
set chains {}
foreach inst [$block getInsts] {
  if {![balance_is_pad $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set last 1
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [balance_is_pad [$iterm getInst]]} {
      set last 0
    }
  }
  if {!$last} {
    continue
  }
  set chain [list $inst]
  set current $inst
  while {1} {
    set upstream [balance_driver [[$current findITerm A] getNet]]
    if {$upstream eq "NULL" || ![balance_is_pad $upstream]} {
      break
    }
    set chain [linsert $chain 0 $upstream]
    set current $upstream
  }
  lappend chains $chain
}

# target: the mean of the level's own registers
set own {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend own $pin
  }
}
set target [balance_mean $own]

# every gap on one timing state before any edit
set edits {}
foreach chain $chains {
  set end [lindex $chain end]
  set pins [balance_registers [[$end findITerm Y] getNet]]
  set mean [balance_mean $pins]
  if {$mean eq "" || [get_full_name [get_property [lindex $pins 0] clocks]] ne "clk"} {
    continue
  }
  set steps [expr {int(round(($mean - $target) / $pad_step))}]
  lappend edits $chain $steps
}
set removed 0
set added 0
set late_left 0
foreach {chain steps} $edits {
  if {$steps > 0} {
    set count [expr {min($steps, [llength $chain])}]
    if {$count < $steps} {
      incr late_left
    }
    # the last buffers of the chain go, their loads joining the net ahead of them
    foreach inst [lreverse [lrange $chain end-[expr {$count - 1}] end]] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr removed $count
  } elseif {$steps < 0} {
    set end [lindex $chain end]
    lassign [$end getLocation] x y
    set loads {}
    foreach iterm [[[$end findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    for {set step 0} {$step < -$steps} {incr step} {
      insert_buffer -buffer_cell $pad_cell -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
        -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_free_pad_balance_${added} -net_name clknet_pad_balance_${added}
      incr added
    }
  }
}
puts [format "pad chains balanced on global-route parasitics: %d chains, %d buffers removed, %d added, %d groups still late, registers %.1f ps on average" \
  [llength $chains] $removed $added $late_left $target]
