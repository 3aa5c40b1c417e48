if {[llength $macro_clocks] > 0} {
  error "the designed tree has no feed for sram clock pins"
}
set clock_net [[$block findBTerm [lindex $clock_trunk 0]] getNet]
set line_master [[ord::get_db] findMaster $buffer]
set root_master [[ord::get_db] findMaster $tree_root_cell]

proc to_microns {value} {
  return [ord::dbu_to_microns $value]
}

# recursive bisection of {handle x y} points into groups of at most count points whose width plus height
# stays within span um
proc split_points {points count span} {
  set size [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$size <= 1 || ($size <= $count && [to_microns [expr {$width + $height}]] <= $span)} {
    return [list $points]
  }
  set parts [expr {max(2, int(ceil(double($size) / $count)))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {max(1, min($size - 1, int(round(double($size) * ($parts / 2) / $parts))))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [split_points [lrange $sorted $cut end] $count $span]]
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc new_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_sinks {points net} {
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# regions
# groups are formed within one region, the west, middle or east band or a channel of the partition row,
# so that no buffer is placed on a partition
set row_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $partition_row [$inst getName]]} {
    lappend row_macros [list $inst [[$inst getBBox] xMin]]
  }
}
set row_macros [lmap entry [lsort -integer -index 1 $row_macros] {lindex $entry 0}]
set row_bottom [[[lindex $row_macros 0] getBBox] yMin]
set row_west [[[lindex $row_macros 0] getBBox] xMin]
set row_east [[[lindex $row_macros end] getBBox] xMax]
set spine_y [expr {([[[$block findInst $south_partition] getBBox] yMax] + $row_bottom) / 2}]

proc region_of {x y} {
  global row_macros row_bottom row_west row_east
  if {$x < $row_west} {
    return west
  }
  if {$x > $row_east} {
    return east
  }
  if {$y < $row_bottom} {
    return middle
  }
  for {set index 0} {$index < [llength $row_macros] - 1} {incr index} {
    if {$x < [[[lindex $row_macros [expr {$index + 1}]] getBBox] xMin]} {
      return channel_$index
    }
  }
  return middle
}

proc split_by_region {points count span} {
  set by_region {}
  foreach point $points {
    dict lappend by_region [region_of [lindex $point 1] [lindex $point 2]] $point
  }
  set groups {}
  dict for {region members} $by_region {
    lappend groups {*}[split_points $members $count $span]
  }
  return $groups
}

# gate clones
# each gate's registers are split into groups, and the gate serves the first group and a clone of it, on the
# same enable and test enable, each further one, placed at the group's centre. Gates that drive anything
# but registers, such as the divider's gate, are kept whole.
set tree_level {}
set drivers {}
set kept_gates {}
set clones 0
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
lassign $tree_leaf_gated gated_count gated_span
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set plain [expr {[llength [$output getBTerms]] == 0}]
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      set plain 0
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  [$gate findITerm CLK] disconnect
  dict set tree_level [$gate getName] 1
  if {!$plain || [llength $points] == 0} {
    lappend kept_gates $gate
    continue
  }
  set index 0
  foreach group [split_by_region $points $gated_count $gated_span] {
    lassign [centre_of $group] x y
    set driver $gate
    if {$index > 0} {
      set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      [$driver findITerm ENA] connect [[$gate findITerm ENA] getNet]
      set test_enable [[$gate findITerm SE] getNet]
      if {$test_enable ne "NULL"} {
        [$driver findITerm SE] connect $test_enable
      }
      [$driver findITerm GCLK] connect $net
      move_sinks $group $net
      dict set tree_level [$driver getName] 1
      incr clones
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend drivers [list [$driver findITerm CLK] $x $y gated]
    incr index
  }
}

# leaf buffers of the free registers
set points {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
}
set leaves 0
lassign $tree_leaf_free free_count free_span
foreach group [split_by_region $points $free_count $free_span] {
  lassign [centre_of $group] x y
  set leaf [new_buffer $line_master clkbuf_leaf_$leaves $x $y NULL]
  move_sinks $group [[$leaf findITerm Y] getNet]
  lappend drivers [list [$leaf findITerm A] $x $y free]
  dict set tree_level [$leaf getName] 1
  incr leaves
}
puts "clock tree: [llength $gates] gates with $clones clones and $leaves leaf buffers for free registers"

# taps and branches
# taps take drivers of one kind only, so that the gates' own delay is padded once a tap
proc build_level {nodes level count span} {
  global tree_level line_master level_count
  if {![info exists level_count($level)]} {
    set level_count($level) 0
  }
  set next {}
  foreach group [split_by_region $nodes $count $span] {
    lassign [centre_of $group] x y
    set inst [new_buffer $line_master clkbuf_level${level}_$level_count($level) $x $y NULL]
    set net [[$inst findITerm Y] getNet]
    foreach node $group {
      [lindex $node 0] connect $net
    }
    lappend next [list [$inst findITerm A] $x $y]
    dict set tree_level [$inst getName] $level
    incr level_count($level)
  }
  return $next
}
set taps {}
foreach {kind size} [list gated $tree_tap_gated free $tree_tap_free] {
  lassign $size count span
  lappend taps {*}[build_level [lsearch -all -inline -index 3 $drivers $kind] 2 $count $span]
}
lassign $tree_branch count span
set branches [build_level $taps 3 $count $span]
puts "clock tree: [llength $drivers] drivers, [llength $taps] taps, [llength $branches] branches"

# root and lines
# every branch, context pin and the divider's gate gets a line of its own from the root, up to the middle
# band, along it and then along its own band or channel, with a buffer every tree_line_um.
lassign $clock_trunk port_name macro_name
set trunk_pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
set root_x [expr {([$trunk_pin xMin] + [$trunk_pin xMax]) / 2}]
set root_y [expr {[$trunk_pin yMax] + [ord::microns_to_dbu 1.0]}]
set root [new_buffer $root_master clkbuf_root $root_x $root_y $clock_net]
set root_net [[$root findITerm Y] getNet]
set line_count 0
proc join_line {iterm x y} {
  global root_net root_x root_y spine_y tree_line_um line_count line_master
  set corners [list [list $root_x $root_y] [list $root_x $spine_y] [list $x $spine_y] [list $x $y]]
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil([to_microns $length] / $tree_line_um)))}]
  set net $root_net
  for {set step 0} {$step < $steps} {incr step} {
    set left [expr {double($length) * $step / $steps}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from from_x from_y
      lassign $to to_x to_y
      set part [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$left <= $part} {
        set fraction [expr {$part == 0 ? 0.0 : $left / $part}]
        set line_x [expr {int($from_x + ($to_x - $from_x) * $fraction)}]
        set line_y [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
        break
      }
      set left [expr {$left - $part}]
    }
    set inst [new_buffer $line_master clkbuf_line${line_count}_$step $line_x $line_y $net]
    set net [[$inst findITerm Y] getNet]
  }
  $iterm connect $net
  incr line_count
}
foreach branch $branches {
  lassign $branch iterm x y
  join_line $iterm $x $y
}
dict for {name entry} $partition_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  if {$name eq $macro_name} {
    $iterm connect $root_net
  } else {
    join_line $iterm $x [expr {$y - [ord::microns_to_dbu 2.0]}]
  }
}

# divided clock
# the divider's gate hangs on a line of its own, and its registers behind the gate's buffer get leaves
foreach gate $kept_gates {
  lassign [$gate getLocation] x y
  join_line [$gate findITerm CLK] $x $y
  set output [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set points {}
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  foreach group [split_points $points $free_count $free_span] {
    lassign [centre_of $group] x y
    set leaf [new_buffer $line_master clkbuf_leaf_$leaves $x $y $output]
    move_sinks $group [[$leaf findITerm Y] getNet]
    incr leaves
  }
  puts "clock tree: [$gate getName] on a line of its own, [llength $points] registers on leaves"
}
puts "clock tree: $line_count lines from the root"

# owners
# each register is listed under the driver, tap and branch above it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend registers $pin
}
set owners {}
set divided {}
foreach pin $registers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $tree_level [$inst getName]]} {
      dict lappend owners [dict get $tree_level [$inst getName]] [$inst getName] [get_full_name $pin]
      if {$inst in $kept_gates} {
        lappend divided [get_full_name $pin]
      }
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
}
proc register_arrivals {} {
  global registers
  set arrivals {}
  foreach pin $registers {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# insertion target
# the latest register, or a partition pin's arrival plus the partition's own latency, whichever is later
set arrivals [register_arrivals]
set latest 0.0
dict for {pin arrival} $arrivals {
  if {$pin ni $divided} {
    set latest [expr {max($latest, $arrival)}]
  }
}
set target $latest
dict for {name entry} $partition_pins {
  set latency [dict get $partition_clock_latency [get_property [get_cells $name] ref_name]]
  set target [expr {max($target, [get_property [get_pins $name/clk] arrival_max_rise] + $latency)}]
}
puts [format "clock tree: insertion target %.1f ps at SS, latest register before padding %.1f ps" $target $latest]

# padding
# each branch and tap gets the whole BUFx4 steps that its latest register lacks, and each driver the
# nearest number of steps to its registers' mean. Partition pins get whole steps first and the nearest
# number last, because later chains load the lines a little.
set pad_cell BUFx4_ASAP7_75t_[lindex $vt_tags 0]
# a BUFx4 in a chain adds about 26 ps at SS
set pad_step 26.0
set pads 0
proc pad_ahead {pin count location} {
  global pad_cell pads
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $pad_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location $location -buffer_name clkbuf_pad_$pads -net_name clknet_pad_$pads
    incr pads
  }
}
proc pad_partitions {rounding} {
  global partition_pins partition_clock_latency target pad_step
  dict for {name entry} $partition_pins {
    set pin [get_pins $name/clk]
    set latency [dict get $partition_clock_latency [get_property [get_cells $name] ref_name]]
    set gap [expr {$target - $latency - [get_property $pin arrival_max_rise]}]
    lassign [[lindex $entry 0] getAvgXY] found x y
    pad_ahead $pin [expr {int([tcl::mathfunc::$rounding [expr {$gap / $pad_step}]])}] [list [to_microns $x] [expr {[to_microns $y] - 2.0}]]
  }
}
pad_partitions floor
for {set level 3} {$level >= 1} {incr level -1} {
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set groups {}
  foreach {name pin} [dict get $owners $level] {
    dict lappend groups $name [dict get $arrivals $pin]
  }
  set padded 0
  dict for {name times} $groups {
    if {$level > 1} {
      set count [expr {int(floor(($target - [tcl::mathfunc::max {*}$times]) / $pad_step))}]
    } else {
      set count [expr {int(round(($target - [tcl::mathop::+ {*}$times] / [llength $times]) / $pad_step))}]
    }
    if {$count > 0} {
      set input [get_pins -quiet $name/A]
      if {$input eq ""} {
        set input [get_pins $name/CLK]
      }
      pad_ahead $input $count [db_location [[ord::get_db_block] findInst $name]]
      incr padded
    }
  }
  puts "clock tree: $padded of [dict size $groups] nodes of level $level padded"
}
estimate_parasitics -placement
pad_partitions round
estimate_parasitics -placement

set arrivals [dict values [register_arrivals]]
puts [format "clock tree: registers %.1f to %.1f ps at SS against %.1f ps, $pads pad buffers" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
dict for {name entry} $partition_pins {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set latency [dict get $partition_clock_latency [get_property [get_cells $name] ref_name]]
  puts [format "%s: pin at %.1f ps, registers near %.1f ps" $name $arrival [expr {$arrival + $latency}]]
}
