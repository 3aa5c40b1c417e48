set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/floorplan.tcl"}]
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$level.limits.toml"}]

# targets of the specification; the clock enters the top on M7 at the south edge to cross the gather
set targets {
  frx_context {utilization 54 top_layer M5 scan_ports 8 macros 4 pdn_pins M5
    sides {{* bottom M5}}}
  frx_gather {utilization 47 top_layer M6 scan_ports 10 macros 16 pdn_pins M6
    sides {{in_* left {M4 M6}} {out_* right {M4 M6}} {* top M5}}}
  frx_top {top_layer M7 scan_ports 24 macros 5 west_band 33 east_band 8 channel_max 12
    band_utilization {west 50 east 30}
    sides {{desc_* left {M4 M6}} {pay_* left {M4 M6}} {pull_* left {M4 M6}} {egr_* right {M4 M6}} {cpl_* right {M4 M6}} {clk bottom M7}
    {* bottom M5}}}
}
set target [dict get $targets $level]
set max_chain 1000
set eco_radius 10.0
set eco_free_area 15.0

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL database: no block in $::env(DB)"
  exit 1
}
source $settings
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    verdict 0 placed "[$inst getName] is not placed"
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
set start [odb::dbDoubleProperty_find $block start_utilization_pct]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  verdict [expr {abs(100 * $utilization - $goal) < 0.01}] utilization_setting "flow sets [expr {100 * $utilization}]%, target $goal%"
  if {$start eq "NULL"} {
    verdict 0 start_utilization "the floorplan recorded no start utilization"
  } else {
    set value [$start getValue]
    verdict [expr {abs($value - $goal) <= 2.0}] start_utilization [format "%.1f%% at the floorplan, target %d%% within 2 points" $value $goal]
  }
}
verdict [expr {$placed_pct <= 75.0}] placed_utilization [format "%.1f%% of the core after placement, at most 75%%" $placed_pct]

# macros: count, halo rows, keep-outs and pins facing as planned
verdict [expr {[llength $macros] == [dict get $target macros]}] macro_count "[llength $macros] macros, planned [dict get $target macros]"
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  verdict [expr {$x0 >= $core_x0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y0 >= $core_y0 - 0.001 && $y1 <= $core_y1 + 0.001}] macro_inside "$name inside the core"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name is [$inst getPlacementStatus]"
  set covered 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      incr covered
    }
  }
  verdict [expr {$covered == 0}] macro_halo "$covered rows run under $name"
  dict set sides $name [pin_side $inst]
}
if {$level eq "frx_context"} {
  set middle [expr {($core_x0 + $core_x1) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[um [$box xMax]] < $middle}]
    set side [dict get $sides [$inst getName]]
    set wanted [expr {$west ? "right" : "left"}]
    verdict [expr {$side eq $wanted}] macro_pins "[$inst getName] pins face $side, toward the centre is $wanted"
    set flush_side [expr {$west ? abs([um [$box xMin]] - $core_x0) : abs($core_x1 - [um [$box xMax]])}]
    verdict [expr {[um [$box yMin]] > ($core_y0 + $core_y1) / 2 && $flush_side < 0.1}] macro_corner "[$inst getName] in its north corner"
  }
}
if {$level eq "frx_gather"} {
  set north {}
  set south {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {abs($core_y1 - [um [$box yMax]]) < 0.1} {
      lappend north $inst
    } elseif {abs([um [$box yMin]] - $core_y0) < 0.1} {
      lappend south $inst
    } else {
      verdict 0 macro_edge "[$inst getName] is on neither the north nor the south edge"
    }
  }
  verdict [expr {[llength $north] == 8 && [llength $south] == 8}] macro_edge "[llength $north] north and [llength $south] south"
  foreach upper $north {
    set side [dict get $sides [$upper getName]]
    set edge [expr {$side eq "left" ? [[$upper getBBox] xMin] : [[$upper getBBox] xMax]}]
    set partner ""
    foreach lower $south {
      set lower_side [dict get $sides [$lower getName]]
      set lower_edge [expr {$lower_side eq "left" ? [[$lower getBBox] xMin] : [[$lower getBBox] xMax]}]
      if {$lower_side eq $side && abs($lower_edge - $edge) < 10} {
        set partner [$lower getName]
      }
    }
    verdict [expr {$side in {left right} && $partner ne ""}] macro_column "[$upper getName] pins $side, shared gap with [expr {$partner eq {} ? {no south macro} : $partner}]"
  }
}
if {$level eq "frx_top"} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "frx_context"} {
      lappend row [list [$inst getName] [um [[$inst getBBox] xMin]] $inst]
    } else {
      set gather $inst
    }
  }
  set row [lsort -real -index 1 $row]
  set order [lmap item $row {lindex $item 0}]
  verdict [expr {$order eq {u_context_0 u_context_1 u_context_2 u_context_3}}] partition_order "west to east: $order"
  set previous ""
  foreach item $row {
    set box [[lindex $item 2] getBBox]
    verdict [expr {abs($core_y1 - [um [$box yMax]]) < 0.5}] partition_north "[lindex $item 0] on the north edge"
    if {$previous ne ""} {
      set channel [expr {[um [$box xMin]] - $previous}]
      verdict [expr {$channel <= [dict get $target channel_max]}] channel [format "%.2f um before %s, at most %d" $channel [lindex $item 0] [dict get $target channel_max]]
    }
    set previous [um [$box xMax]]
  }
  set box [$gather getBBox]
  set west_band [expr {[um [$box xMin]] - $core_x0}]
  set east_band [expr {$core_x1 - [um [$box xMax]]}]
  verdict [expr {abs([um [$box yMin]] - $core_y0) < 0.5}] partition_south "u_gather on the south edge"
  verdict [expr {$west_band >= [dict get $target west_band] - 0.01}] west_band [format "%.2f um, at least %d" $west_band [dict get $target west_band]]
  verdict [expr {$east_band >= [dict get $target east_band] - 0.01}] east_band [format "%.2f um, at least %d" $east_band [dict get $target east_band]]
  foreach band {west east} {
    set property [odb::dbDoubleProperty_find $block ${band}_band_utilization_pct]
    set goal [dict get $target band_utilization $band]
    if {$property eq "NULL"} {
      verdict 0 ${band}_band_utilization "the floorplan recorded none"
    } else {
      verdict [expr {[$property getValue] <= $goal + 2.0}] ${band}_band_utilization [format "%.1f%% at the floorplan, target about %d%%" [$property getValue] $goal]
    }
  }
}

# keep-outs: a partial blockage on the pin edge of every sram
set blockages [$block getBlockages]
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $pin_keepout_masters} {
    continue
  }
  set side [dict get $sides [$inst getName]]
  set box [$inst getBBox]
  set edge [expr {$side eq "left" ? [$box xMin] : [$box xMax]}]
  set found 0
  foreach blockage $blockages {
    set region [$blockage getBBox]
    if {[$blockage getMaxDensity] < 100 && [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]
        && ([$region xMax] == $edge || [$region xMin] == $edge)} {
      set found 1
    }
  }
  verdict $found pin_keepout "[$inst getName] has a keep-out on its $side pin edge"
}

# eco provision: free sites within reach of each merge stage
foreach stage $eco_merge_stages {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $stage [$inst getName]]} {
      set location [$inst getLocation]
      set sum_x [expr {$sum_x + [um [lindex $location 0]]}]
      set sum_y [expr {$sum_y + [um [lindex $location 1]]}]
      incr count
    }
  }
  if {$count == 0} {
    verdict 0 eco_sites "no cell matches the merge stage $stage"
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set used 0.0
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap_x [expr {min([um [$row_box xMax]], $x + $eco_radius) - max([um [$row_box xMin]], $x - $eco_radius)}]
    set overlap_y [expr {min([um [$row_box yMax]], $y + $eco_radius) - max([um [$row_box yMin]], $y - $eco_radius)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set row_area [expr {$row_area + $overlap_x * $overlap_y}]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set overlap_x [expr {min([um [$box xMax]], $x + $eco_radius) - max([um [$box xMin]], $x - $eco_radius)}]
    set overlap_y [expr {min([um [$box yMax]], $y + $eco_radius) - max([um [$box yMin]], $y - $eco_radius)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set used [expr {$used + $overlap_x * $overlap_y}]
    }
  }
  set free [expr {$row_area - $used}]
  verdict [expr {$free >= $eco_free_area}] eco_sites [format "%.1f um2 of free sites within %.0f um of %s (%d cells), at least %.0f" $free $eco_radius $stage $count $eco_free_area]
}

# pins: sides and layers
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach side_rule [dict get $target sides] {
    if {[string match [lindex $side_rule 0] $name]} {
      set rule $side_rule
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    verdict 0 pin_side "$name has no pin shape"
    continue
  }
  foreach bpin $pins {
    foreach pin_box [$bpin getBoxes] {
      set side unknown
      if {[$pin_box xMin] == $die_x0} { set side left }
      if {[$pin_box xMax] == $die_x1} { set side right }
      if {[$pin_box yMin] == $die_y0} { set side bottom }
      if {[$pin_box yMax] == $die_y1} { set side top }
      set layer [[$pin_box getTechLayer] getName]
      incr checked
      if {$side ne [lindex $rule 1] || $layer ni [lindex $rule 2]} {
        incr wrong
        if {$wrong <= 10} {
          verdict 0 pin_side "$name on the $side edge on $layer, planned [lindex $rule 1] on [join [lindex $rule 2] { or }]"
        }
      }
    }
  }
}
verdict [expr {$wrong == 0}] pin_sides "$wrong of $checked pins off their planned edge or layer"

# routing layers: flow settings, locked limits and the pins
set top_layer [dict get $target top_layer]
verdict [expr {$max_routing_layer eq $top_layer}] routing_layer_setting "flow routes up to $max_routing_layer, planned $top_layer"
set locked ""
if {[file exists $limits]} {
  set handle [open $limits]
  regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> locked
  close $handle
}
verdict [expr {$locked eq $top_layer}] routing_layer_limit "locked limits give top_layer '$locked', planned $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set wanted [expr {$level eq "frx_top" ? "M9" : [dict get $target pdn_pins]}]
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq $wanted}] grid_pins "[$bterm getName] pins on [join $layers {, }], planned $wanted"
  }
}
if {$level ne "frx_top"} {
  verdict [expr {$pdn_pin_layers eq [dict get $target pdn_pins]}] grid_pin_setting "flow puts grid pins on $pdn_pin_layers"
}

# scan: port count and chain length
set scan_in {}
set scan_out_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend scan_in $bterm
  } elseif {[string match {scan_out*} [$bterm getName]]} {
    incr scan_out_count
  }
}
set own_ports [llength $scan_in]
if {$level eq "frx_top"} {
  # the top's scan bus also carries the partitions' chains
  set own_ports [expr {$own_ports - 4 * 8 - 10}]
}
verdict [expr {$own_ports == [dict get $target scan_ports] && $scan_out_count == [llength $scan_in]}] scan_ports \
  "$own_ports own chains ([llength $scan_in] in, $scan_out_count out), planned [dict get $target scan_ports]"
set stitched 0
set longest 0
foreach bterm $scan_in {
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        if {[dict exists $seen [$flop getName]]} {
          break
        }
        dict set seen [$flop getName] 1
        incr length
        foreach output [$flop getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  if {$length > 0} {
    set stitched 1
  }
  set longest [expr {max($longest, $length)}]
}
if {$stitched} {
  verdict [expr {$longest <= $max_chain}] scan_chains "longest chain $longest flops, at most $max_chain"
} else {
  set chains [dict get $target scan_ports]
  set length [expr {int(ceil(double($flops) / $chains))}]
  verdict [expr {$length <= $max_chain}] scan_chains "not stitched yet: $flops flops on $chains chains give $length a chain, at most $max_chain"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
