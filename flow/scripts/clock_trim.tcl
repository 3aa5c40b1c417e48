# clock trim on the routed wires
# the tree stage pads each node on placement estimates, and once routed the lines came out up to 70 ps
# faster than estimated, most of all those whose nets the router had stepped between M4 and M5 along the
# middle band, so the top's registers spread over 110 ps where the estimate gave 47 (top-route-5). The
# registers below one driver stay within 2 ps of each other, so every branch, tap, driver and partition
# pin is measured here on the extracted wires and its own pad chain gains or loses whole BUFx4 steps.
# Edits are sized from one timing state, the upper levels on their latest register so that no driver
# below has to lose what it does not own, and the drivers on their mean.
set block [ord::get_db_block]
set trim_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $vt_tags 0]]
# a BUFx4 in a chain adds about 26 ps at SS
set trim_step 26.0
set trim_nets {}

proc trim_input {inst} {
  foreach name {A CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
proc trim_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
# pads that feed nothing but the node, nearest first
proc trim_own_pads {inst} {
  set pads {}
  set current $inst
  while {1} {
    set upstream [trim_driver [trim_input $current]]
    if {$upstream eq "NULL" || ![string match *clkbuf_pad* [$upstream getName]] ||
        [[[$upstream findITerm Y] getNet] getITermCount] != 2} {
      break
    }
    lappend pads $upstream
    set current $upstream
  }
  return $pads
}
proc trim_level {inst} {
  set name [$inst getName]
  if {[string match clkbuf_level3_* $name]} {
    return 3
  } elseif {[string match clkbuf_level2_* $name]} {
    return 2
  }
  return 0
}

# clock gates with a slow edge at their registers
# the x5 gates that drive 14 to 17 registers gave 61 to 72 ps at TT against 60 ps (top-route-5), about 87 ps
# at SS, where the edge reads 1.48 times slower. Each such gate of the regular threshold takes the low one of
# the same layout, so its wires stay.
set_propagated_clock [all_clocks]
set trim_swaps 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max_rise] < 80.0} {
    continue
  }
  set driver [trim_driver [sta::sta_to_db_pin $pin]]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
    $driver swapMaster [[ord::get_db] findMaster $faster]
    incr trim_swaps
  }
}
puts "clock trim: $trim_swaps clock drivers swapped to the low threshold"

# registers of the core clock and the nodes above them
set arrivals {}
array unset node_registers
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || [lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk"} {
    continue
  }
  set register [get_full_name $pin]
  dict set arrivals $register [get_property $pin arrival_max_rise]
  set driver [trim_driver [sta::sta_to_db_pin $pin]]
  if {$driver eq "NULL"} {
    continue
  }
  lappend node_registers(1,[$driver getName]) $register
  set current $driver
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [trim_input $current]
    if {$input eq "NULL"} {
      break
    }
    set current [trim_driver $input]
    if {$current eq "NULL"} {
      break
    }
    set level [trim_level $current]
    if {$level > 0} {
      lappend node_registers($level,[$current getName]) $register
    }
  }
}
set total 0.0
dict for {register arrival} $arrivals {
  set total [expr {$total + $arrival}]
}
set trim_target [expr {$total / [dict size $arrivals]}]

# each partition's own latency, midway through its registers at the slow corner in its final report
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  set report ""
  foreach lef $::env(MACRO_LEFS) {
    if {[file rootname [file tail $lef]] eq [$master getName]} {
      set report [file dirname [file dirname $lef]]/reports/6_final.rpt
    }
  }
  if {$report eq "" || ![file exists $report]} {
    error "clock trim: no final report of [$master getName]"
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line {^clock_clk_slow_insertion_min_ps (\S+)} $text match low] ||
      ![regexp -line {^clock_clk_slow_insertion_max_ps (\S+)} $text match high]} {
    error "clock trim: $report gives no slow insertion"
  }
  dict set partition_pins [$inst getName] [expr {($low + $high) / 2.0}]
}

# steps from one timing state
set shift {}
dict for {register arrival} $arrivals {
  dict set shift $register 0.0
}
set edits {}
foreach level {3 2 1} {
  foreach key [lsort [array names node_registers $level,*]] {
    set name [string range $key 2 end]
    set registers $node_registers($key)
    set times [lmap register $registers {expr {[dict get $arrivals $register] + [dict get $shift $register]}}]
    if {$level > 1} {
      set steps [expr {int(floor(($trim_target - [tcl::mathfunc::max {*}$times]) / $trim_step))}]
    } else {
      set steps [expr {int(round(($trim_target - [tcl::mathop::+ {*}$times] / [llength $times]) / $trim_step))}]
    }
    set owned [llength [trim_own_pads [$block findInst $name]]]
    set steps [expr {max($steps, -$owned)}]
    if {$steps == 0} {
      continue
    }
    lappend edits $name $steps
    foreach register $registers {
      dict set shift $register [expr {[dict get $shift $register] + $steps * $trim_step}]
    }
  }
}
dict for {name latency} $partition_pins {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set steps [expr {int(round(($trim_target - $arrival - $latency) / $trim_step))}]
  set steps [expr {max($steps, -[llength [trim_own_pads [$block findInst $name]]])}]
  puts [format "clock trim: %s pin at %.1f ps, registers near %.1f ps, %+d steps" $name $arrival \
    [expr {$arrival + $latency}] $steps]
  if {$steps != 0} {
    lappend edits $name $steps
  }
}

# edits
set added 0
set removed 0
foreach {name steps} $edits {
  set inst [$block findInst $name]
  if {$steps < 0} {
    foreach pad [lrange [trim_own_pads $inst] 0 [expr {-$steps - 1}]] {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      lappend trim_nets [$input getName]
      incr removed
    }
  } else {
    # insert_buffer refuses extracted wires beside estimates (EST-0104), so the pads are joined by hand
    # each pad goes at the pin it feeds, which on a partition lies on its edge, far from its origin
    set input [trim_input $inst]
    lassign [$input getAvgXY] found x y
    for {set step 0} {$step < $steps} {incr step} {
      set pad [odb::dbInst_create $block $trim_pad_master clkbuf_trim_pad_$added]
      set net [odb::dbNet_create $block clknet_trim_pad_$added]
      $net setSigType CLOCK
      set feed [$input getNet]
      $input disconnect
      $input connect $net
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend trim_nets [$feed getName]
      set input [$pad findITerm A]
      incr added
    }
  }
}
set low 1e9
set high -1e9
dict for {register arrival} $arrivals {
  set moved [expr {$arrival + [dict get $shift $register]}]
  set low [expr {min($low, $moved)}]
  set high [expr {max($high, $moved)}]
}
puts [format "clock trim: target %.1f ps, %d nodes trimmed, %d pads added, %d removed; registers expected at %.1f to %.1f ps" \
  $trim_target [expr {[llength $edits] / 2}] $added $removed $low $high]
