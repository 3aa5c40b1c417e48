# slvt cap of the specification, as a share of the logic cells
set slvt_limit 28.0

# start utilization in the specification, for the record only
set utilization_targets {frx_context {level 54} frx_gather {level 47} frx_top {west 50 east 30}}

set missing {}
foreach {level files} $::env(DATABASES) {
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing] > 0} {
  puts "MISSING [join $missing "\nMISSING "]"
  exit 2
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um2 {block value} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

foreach {level files} $::env(DATABASES) {
  puts "$level: cells of [lindex $files 0], placement of [lindex $files end]"
}
puts ""

# threshold voltage counts of the logic cells
set counts {}
set instances {}
foreach {level files} $::env(DATABASES) {
  set block [open_block [lindex $files 0]]
  set flavours {SL 0 L 0 R 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr instances [$master getName]
      continue
    }
    # fill, decap and well taps carry no logic
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours other
    }
  }
  dict set counts $level $flavours
}

# the die counts each partition once for every instance of it in the top
set die {SL 0 L 0 R 0 other 0}
dict for {level flavours} $counts {
  set copies [expr {[dict exists $instances $level] ? [dict get $instances $level] : 1}]
  dict for {flavour count} $flavours {
    dict incr die $flavour [expr {$copies * $count}]
  }
}
if {[dict size $counts] > 1} {
  dict set counts die $die
}

puts [format "%-12s %8s %8s %8s %8s %8s %7s %6s  %s" level cells slvt lvt rvt other slvt_pct limit result]
set failed 0
dict for {level flavours} $counts {
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  set share [expr {$total > 0 ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
  if {$total == 0} {
    set result UNMEASURED
    incr failed
  } elseif {$share <= $slvt_limit} {
    set result PASS
  } else {
    set result FAIL
    incr failed
  }
  puts [format "%-12s %8d %8d %8d %8d %8d %7.1f %6.1f  %s" $level $total [dict get $flavours SL] [dict get $flavours L] \
    [dict get $flavours R] [dict get $flavours other] $share $slvt_limit $result]
}

# placed utilization is the standard cell area over the core less every macro and its halo. The floorplan
# sized each core the flow's way, standard cells and macros over the whole core, which the last column gives.
puts ""
puts [format "%-12s %-7s %10s %10s %8s %9s %7s" level region cell_um2 free_um2 util_pct flow_pct target]
foreach {level files} $::env(DATABASES) {
  set block [open_block [lindex $files end]]
  set settings [interp create]
  $settings eval [list source $::env(FLOW_DIR)/$level/floorplan.tcl]
  set halo [$settings eval {set macro_halo}]
  interp delete $settings
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round([lindex $halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $halo 1] * $dbu)}]

  set regions [dict create level [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set blocked [odb::newSetFromRect 0 0 0 0]
  set macro_x0 [$core xMax]
  set macro_x1 [$core xMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set blocked [odb::orSet $blocked [odb::newSetFromRect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
    set macro_x0 [expr {min($macro_x0, [$box xMin])}]
    set macro_x1 [expr {max($macro_x1, [$box xMax])}]
  }

  # the top's bands lie west and east of its partitions
  if {[dict exists $utilization_targets $level west]} {
    dict set regions west [list [$core xMin] [$core yMin] [expr {$macro_x0 - $halo_x}] [$core yMax]]
    dict set regions east [list [expr {$macro_x1 + $halo_x}] [$core yMin] [$core xMax] [$core yMax]]
  }

  dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set free [odb::subtractSet [odb::newSetFromRect $x0 $y0 $x1 $y1] $blocked]
    set free_area 0.0
    foreach rect [odb::getRectangles $free] {
      set free_area [expr {$free_area + [um2 $block [expr {double([$rect dx]) * [$rect dy]}]]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
      }
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cell_area [expr {$cell_area + [um2 $block [expr {double([$master getWidth]) * [$master getHeight]}]]}]
      }
    }
    set flow_util "-"
    if {$region eq "level"} {
      set macro_area 0.0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set inst_box [$inst getBBox]
          set macro_area [expr {$macro_area + [um2 $block [expr {double([$inst_box getDX]) * [$inst_box getDY]}]]}]
        }
      }
      set core_area [um2 $block [expr {double([$core dx]) * [$core dy]}]]
      set flow_util [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    set target [expr {[dict exists $utilization_targets $level $region] ? [dict get $utilization_targets $level $region] : "-"}]
    puts [format "%-12s %-7s %10.1f %10.1f %8.1f %9s %7s" $level $region $cell_area $free_area \
      [expr {100.0 * $cell_area / $free_area}] $flow_util $target]
  }
}

puts ""
puts "vt share: [expr {$failed > 0 ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
