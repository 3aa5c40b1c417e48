set input_db $::env(LEVEL_DIR)/2_4_pdn.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# register blocks
# each block's registers are laid out on free sites in a square at a macro's corner before global placement
# and fixed while it runs, so that the logic that feeds them is placed beside them; detailed placement
# legalises them with the rest. A block is {patterns macro corner density}, the corner being the macro's
# south-west (sw) or south-east (se) one, and the square lies outside the macro's halo to the west or east
# of it, with its top at the macro's bottom edge.
set block [ord::get_db_block]
set held_registers {}
if {[info exists register_blocks]} {
  foreach register_block $register_blocks {
    lassign $register_block patterns macro_name corner density
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      error "register block: no macro $macro_name"
    }
    set registers {}
    set area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend registers $inst
          incr area [expr {[$master getWidth] * [$master getHeight]}]
          break
        }
      }
    }
    if {[llength $registers] == 0} {
      error "register block at $macro_name: no register matches $patterns"
    }
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
    set row_height [[[lindex $rows 0 0] getSite] getHeight]
    set site_width [[[lindex $rows 0 0] getSite] getWidth]
    set side [expr {sqrt(double($area) / $density)}]
    set row_count [expr {int(ceil($side / $row_height))}]
    set per_row [expr {int(ceil(double([llength $registers]) / $row_count))}]
    set width [expr {int(ceil($side / $site_width)) * $site_width}]
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
    if {$corner eq "sw"} {
      set x0 [expr {[$box xMin] - $halo - $width}]
    } else {
      set x0 [expr {[$box xMax] + $halo}]
    }
    set top [expr {[$box yMin] - $halo}]
    # rows that hold the square's whole width, one for each height
    set used_rows {}
    set heights {}
    foreach row $rows {
      lassign $row row_object row_y
      set row_box [$row_object getBBox]
      if {$row_y + $row_height <= $top && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x0 + $width &&
          $row_y ni $heights} {
        lappend used_rows $row_object
        lappend heights $row_y
      }
    }
    if {[llength $used_rows] < $row_count} {
      error "register block at $macro_name: [llength $used_rows] rows hold it, $row_count needed"
    }
    set used_rows [lrange $used_rows end-[expr {$row_count - 1}] end]
    set index 0
    foreach row [lreverse $used_rows] {
      set row_x0 [[$row getBBox] xMin]
      set y [[$row getBBox] yMin]
      for {set slot 0} {$slot < $per_row && $index < [llength $registers]} {incr slot} {
        set x [expr {$x0 + ($width * $slot / $per_row)}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
        set inst [lindex $registers $index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
        incr index
      }
    }
    puts [format "register block: %d registers of %s at %s's %s corner, %.1f x %.1f um from (%.1f, %.1f)" \
      [llength $registers] $patterns $macro_name $corner [ord::dbu_to_microns $width] \
      [ord::dbu_to_microns [expr {$row_count * $row_height}]] [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns [expr {$top - $row_count * $row_height}]]]
  }
}

# port registers
# each register named by a pattern of pin_registers stands at the port that it drives, straight or through
# one inverter or buffer, on the row nearest the pin inside the core, and is fixed while global placement
# runs, like the register blocks. Each register named by the first pattern of an entry of pin_companions
# then stands beside the port register whose name has the entry's second word in place of its first.
set pinned_at {}
if {[info exists pin_registers]} {
  set core [$block getCoreArea]
  set rows_by_y {}
  foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
  }
  set row_ys [lsort -integer [dict keys $rows_by_y]]
  proc place_on_row {inst x y} {
    global rows_by_y row_ys held_registers
    set master [$inst getMaster]
    set best ""
    foreach row_y $row_ys {
      if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
        foreach row [dict get $rows_by_y $row_y] {
          set row_box [$row getBBox]
          if {[$row_box xMin] <= $x && [$row_box xMax] >= $x + [$master getWidth]} {
            set best $row_y
            set best_row $row
          }
        }
      }
    }
    if {$best eq ""} {
      error "port register [$inst getName]: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    set site_width [[$best_row getSite] getWidth]
    set row_x0 [[$best_row getBBox] xMin]
    set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    $inst setOrient [$best_row getOrient]
    $inst setLocation $x $best
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
  }
  proc named_by {inst patterns} {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        return 1
      }
    }
    return 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || ![named_by $inst $pin_registers]} {
      continue
    }
    # the port on the register's output net, or one cell further on
    set bterm "NULL"
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      foreach sink [[$iterm getNet] getITerms] {
        set sink_inst [$sink getInst]
        if {[$sink isInputSignal] && [regexp {^(INV|BUF)} [[$sink_inst getMaster] getName]]} {
          foreach output [$sink_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
      foreach net $nets {
        foreach port [$net getBTerms] {
          set bterm $port
        }
      }
    }
    if {$bterm eq "NULL"} {
      error "port register [$inst getName] drives no port"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    place_on_row $inst $x $y
    regexp {^[^$]*} [$inst getName] key
    dict set pinned_at $key $inst
  }
  set companions 0
  if {[info exists pin_companions]} {
    foreach inst [$block getInsts] {
      foreach {pattern own partner} [concat {*}$pin_companions] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        regexp {^[^$]*} [$inst getName] key
        set key [string map [list $own $partner] $key]
        if {![dict exists $pinned_at $key]} {
          puts "port register companion [$inst getName]: no port register $key, left to the placer"
          continue
        }
        set partner_inst [dict get $pinned_at $key]
        lassign [$partner_inst getLocation] x y
        place_on_row $inst [expr {$x + [[$partner_inst getMaster] getWidth]}] $y
        incr companions
      }
    }
  }
  puts "port registers at their pins: [dict size $pinned_at], with $companions companions"
}

global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

# chains by location, once the flops have their places
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# eco provision: free sites kept beside each merge stage
foreach stage $eco_merge_stages {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $stage [$inst getName]]} {
      set location [$inst getLocation]
      set sum_x [expr {$sum_x + [ord::dbu_to_microns [lindex $location 0]]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns [lindex $location 1]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches the merge stage $stage"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign $eco_reserve width height
  set region [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  puts [format "eco reserve for %s (%d cells) at %.1f %.1f" $stage $count $x $y]
  create_blockage -region $region
}

estimate_parasitics -placement
if {[info exists place_buffer_ports] && $place_buffer_ports} {
  buffer_ports
}
repair_design
if {$place_repair_timing} {
  repair_timing -setup -skip_last_gasp
}
# buffers from repair join the supplies
global_connect

report_design_area
report_worst_slack -max
report_tns

write_db $::env(LEVEL_DIR)/3_1_global_place.odb
