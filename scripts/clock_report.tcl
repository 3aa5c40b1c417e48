set ::env(PROPAGATED) 1
source scripts/load_design.tcl

# insertion delay limits of the specification in ps. A sink that both clocks reach is held to the limit of the
# divided clock.
set latency_limits {axil_clk 714 clk 595}
set skew_limit 100
set scope $::env(SCOPE)
set memories $::env(MEMORIES)

# each figure is the late arrival without the on-chip variation derates
unset_timing_derate

set problems {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend problems "clock [get_name $clock] is not propagated"
  }
}

# flop and memory clock pins are the sinks. Clock gates belong to the tree, and the clock pin of a hardened
# partition gets a row of its own.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks $pin flop
}
set blocks {}
foreach cell [get_cells -hierarchical -filter "ref_name !~ *_ASAP7_75t_*" *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set reference [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      if {$reference in $memories} {
        dict set sinks $pin memory
      } else {
        dict unset sinks $pin
        lappend blocks $pin
      }
    }
  }
}

# partition instances of a flat run
set parts {}
foreach cell [get_cells * -filter is_hierarchical] {
  lappend parts [get_full_name $cell]
}
proc part_of {name} {
  global parts
  set first [lindex [split $name /] 0]
  if {$first in $parts} {
    return $first
  }
  return $::env(TOP)
}

# latency of the active edge at a clock pin, for each clock that reaches it
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set found {}
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set unclocked 0
set groups {}
dict for {pin kind} $sinks {
  set latencies [pin_latency $pin]
  set group ""
  foreach {clock limit} $latency_limits {
    if {[dict exists $latencies $clock]} {
      set group $clock
      break
    }
  }
  if {$group eq ""} {
    incr unclocked
    continue
  }
  set latency [dict get $latencies $group]
  dict lappend groups [part_of [get_full_name $pin]],$group [list $latency $kind [get_full_name $pin]]
  if {[llength $parts] > 0} {
    dict lappend groups die,$group [list $latency $kind [get_full_name $pin]]
  }
}
if {$unclocked > 0} {
  lappend problems "$unclocked clock pins see no clock"
}
if {[dict size $sinks] == 0} {
  lappend problems "no flop or memory clock pins"
}

# a tree is built where a part's sinks hang on buffers or inverters of that part
set net_drivers {}
dict for {pin kind} $sinks {
  set net [$pin net]
  if {$net eq "NULL" || [dict exists $net_drivers $net]} {
    continue
  }
  set driver ""
  set loads 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf]} {
      continue
    }
    if {[$other is_driver]} {
      set driver $other
    } elseif {[$other is_load]} {
      incr loads
    }
  }
  $connected finish
  dict set net_drivers $net [list $driver $loads [part_of [get_full_name $pin]]]
}
set buffered {}
set largest 0
dict for {net entry} $net_drivers {
  lassign $entry driver loads part
  set largest [expr {max($largest, $loads)}]
  if {$driver eq "" || [$driver instance] eq "NULL"} {
    continue
  }
  set cell [[$driver instance] liberty_cell]
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) && [part_of [get_full_name $driver]] eq $part} {
    dict incr buffered $part
  }
}
set treeless {}
foreach part [lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 0}]] {
  if {$part ne "die" && ![dict exists $buffered $part]} {
    lappend treeless $part
    lappend problems "no clock tree in $part: its clock pins hang on no buffer of its own"
  }
}

# table
set rows {}
set failed 0
set order [list $::env(TOP) {*}$parts]
if {[llength $parts] > 0} {
  lappend order die
}
foreach part $order {
  foreach {clock limit} $latency_limits {
    if {![dict exists $groups $part,$clock]} {
      if {$part eq [lindex $order end] && $clock in [lmap c [all_clocks] {get_name $c}]} {
        lappend problems "no clock pins of $clock in $part"
      }
      continue
    }
    set entries [lsort -real -index 0 [dict get $groups $part,$clock]]
    set low [lindex $entries 0]
    set high [lindex $entries end]
    set flops [llength [lsearch -all -index 1 $entries flop]]
    set memory_pins [llength [lsearch -all -index 1 $entries memory]]
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    set result [expr {[lindex $high 0] <= $limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$part in $treeless || ($part eq "die" && [llength $treeless] > 0)} {
      set result UNMEASURED
    } elseif {$result eq "FAIL"} {
      incr failed
    }
    lappend rows [format "%-6s %-16s %-9s %6d %6d %7.1f %7.1f %7.1f %5d %5d  %s" $scope $part $clock $flops $memory_pins \
      [lindex $low 0] [lindex $high 0] $skew $limit $skew_limit $result]
    lappend extremes "$part $clock earliest [lindex $low 2], latest [lindex $high 2]"
  }
}

# arrival at the partitions' clock pins, for the top alone
foreach pin $blocks {
  set latencies [pin_latency $pin]
  foreach {clock limit} $latency_limits {
    if {[dict exists $latencies $clock]} {
      lappend rows [format "%-6s %-16s %-9s %6s %6s %7.1f %7.1f %7s %5s %5s  %s" $scope [get_full_name $pin] $clock - - \
        [dict get $latencies $clock] [dict get $latencies $clock] - - - info]
      break
    }
  }
}

foreach problem $problems {
  lappend rows [format "%-6s %-16s %s  UNMEASURED" $scope - $problem]
}
foreach row $rows {
  puts $row
}
if {[info exists extremes]} {
  puts ""
  puts [join $extremes \n]
}
puts [format "largest clock net fanout %d" $largest]
if {[info exists ::env(ROWS)]} {
  set file [open $::env(ROWS) w]
  puts $file [join $rows \n]
  close $file
}
exit [expr {[llength $problems] > 0 ? 2 : $failed > 0}]
