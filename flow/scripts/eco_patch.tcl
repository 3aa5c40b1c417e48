set input_db $::env(BASE_DIR)/final.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(LEVEL_DIR)/reports

# fill and the reserve beside the merge stages give way to the new cells
remove_fillers
lassign $eco_reserve reserve_width reserve_height
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([ord::dbu_to_microns [$box getDX]] - $reserve_width) < 0.01 &&
      abs([ord::dbu_to_microns [$box getDY]] - $reserve_height) < 0.01} {
    odb::dbBlockage_destroy $blockage
  }
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# edits of the patch generator
set touched {}
set added {}
# the database escapes the brackets of hierarchical names, and of a bus bit's index too where the verilog did
proc db_names {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set names [list $name $escaped]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> stem index]} {
    lappend names "[string map {[ \\[ ] \\]} $stem]\[$index\]"
  }
  return $names
}
proc find_net {name} {
  foreach candidate [db_names $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}
proc find_inst {name} {
  foreach candidate [db_names $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name"
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    set db_net [find_net $net]
    [$inst findITerm $pin] connect $db_net
    dict set ::touched [$db_net getName] 1
  }
  lappend ::added $inst
}
proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  set db_net [find_net $net]
  $iterm connect $db_net
  dict set ::touched [$db_net getName] 1
}
proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set ::touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
source $::env(ECO_EDITS)
global_connect
set emptied 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco edits: [llength $added] cells added, [dict size $touched] nets touched, $emptied nets emptied"

# new cells beside the cells they connect to, new neighbours taken at their last estimate
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set estimate {}
foreach pass {1 2 3 4} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $new_names [$neighbour getName]]} {
          if {![dict exists $estimate [$neighbour getName]]} {
            continue
          }
          lassign [dict get $estimate [$neighbour getName]] x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $estimate [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# only new cells move
proc hold_placed {} {
  set kept {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lindex [dict get $::start $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}
hold_placed

# extracted wires of the base revision for every net that the edits left alone, placement estimates
# for the rest
set spef_in [open $::env(BASE_DIR)/final.spef]
set spef_out [open $reports/eco_base.spef w]
set names {}
set skip 0
while {[gets $spef_in line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ ""} $index]}]
    set skip [dict exists $touched $name]
    if {!$skip && [$block findNet $name] eq "NULL"} {
      set skip 1
    }
  }
  if {!$skip} {
    puts $spef_out $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $spef_in
close $spef_out
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $reports/eco_base.spef
}
puts [format "setup at SS after the edits: %.1f ps" [sta::worst_slack -max -corner slow]]

# repair reaches only the new cells and the cells on nets that the edits touched
set repairable {}
foreach inst $added {
  dict set repairable [$inst getName] 1
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set repairable [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $repairable [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# a net is held only where no cell open to repair has a pin on it, since repair stops on a held net of a
# cell that it may change (ODB-0372)
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set held 1
  foreach iterm [$net getITerms] {
    if {[dict exists $repairable [[$iterm getInst] getName]]} {
      set held 0
      break
    }
  }
  if {$held} {
    $net setDoNotTouch 1
  }
}
puts "cells open to repair: [dict size $repairable]"

repair_design
set hold_margin 2
repair_timing -setup -skip_last_gasp -sequence "vt_swap,sizeup,swap,buffer"
# hold repair cannot put a buffer ahead of a held load (RSZ-3009), and what it leaves is reported below
proc held_hold_repair {margin} {
  if {[catch {hold_repair $margin} message]} {
    puts "hold repair stopped: $message"
  }
}
held_hold_repair $hold_margin
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
held_hold_repair $hold_margin
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
repair_timing -setup -skip_last_gasp -sequence "vt_swap,sizeup,swap,buffer"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# repair buffers and resized cells are legalized like the new cells
hold_placed

# cells against the base database
set counts {added 0 removed 0 resized 0 moved 0}
set lines {}
set now {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    lappend lines "added $name $master"
    continue
  }
  lassign [dict get $start $name] start_master start_location
  if {$start_master ne $master} {
    dict incr counts resized
    lappend lines "resized $name $start_master $master"
  }
  if {$start_location ne [$inst getLocation]} {
    dict incr counts moved
    lappend lines "moved $name"
  }
}
dict for {name state} $start {
  if {![dict exists $now $name] && ![string match FILLER* [lindex $state 0]]} {
    dict incr counts removed
    lappend lines "removed $name [lindex $state 0]"
  }
}
set report [open $reports/eco_cells.rpt w]
dict for {kind count} $counts {
  puts $report "cells_$kind $count"
}
puts $report "cells_added_and_moved [expr {[dict get $counts added] + [dict get $counts moved]}]"
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
foreach line $lines {
  puts $report $line
}
close $report
puts "eco cells: $counts"

# the placed patch, for the logic checks while it is routed
global_connect
write_db $::env(LEVEL_DIR)/6_1_patch_placed.odb

# wires of every touched net and of every net on a new, resized or moved cell are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental -allow_congestion

# the machine is shared, so the router starts only once 12 GB are free
proc free_gigabytes {} {
  set meminfo [open /proc/meminfo]
  set text [read $meminfo]
  close $meminfo
  regexp {MemAvailable:\s+(\d+)} $text -> kilobytes
  return [expr {$kilobytes / 1048576.0}]
}
while {[free_gigabytes] < 12} {
  puts [format "waiting for memory: %.1f GB free" [free_gigabytes]]
  after 60000
}
detailed_route -output_drc $reports/6_1_patch_drc.rpt -droute_end_iter 12 -verbose 1
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/6_1_patch.odb
file copy -force $::env(BASE_DIR)/scan_chains.txt $::env(LEVEL_DIR)/scan_chains.txt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_1_patch.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/6_1_patch.spef
}
set stage 6_1_patch
source $::env(FLOW_DIR)/scripts/route_reports.tcl
