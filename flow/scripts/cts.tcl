set input_db $::env(LEVEL_DIR)/3_place.odb
source $::env(FLOW_DIR)/scripts/open.tcl

# the scan flops are barred from synthesis, but once swapped in they may be resized
unset_dont_use [get_lib_cells SDFH*]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# clock nets are estimated as m5 wire, which has about 19 ohm/um against the platform's 51 for clocks
set_wire_rc -clock -layer M5

# clock trunk
# a clock pin that faces a macro is drawn on its layer across the macro to the far edge, on the track
# nearest the macro's own clock pin, so that no other net and no step of its own lies over the macro
set block [ord::get_db_block]
if {[info exists clock_trunk]} {
  lassign $clock_trunk port_name macro_name
  set macro [$block findInst $macro_name]
  set bpin [lindex [[$block findBTerm $port_name] getBPins] 0]
  set pin_box [lindex [$bpin getBoxes] 0]
  set trunk_layer [$pin_box getTechLayer]
  set macro_box [[$macro findITerm clk] getBBox]
  set pattern [[$block findTrackGrid $trunk_layer] getGridPatternX 0]
  lassign $pattern origin count step
  set centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set trunk_x [expr {$origin + round(double($centre - $origin) / $step) * $step}]
  set half_width [expr {[$trunk_layer getWidth] / 2}]
  set trunk_end [expr {[[$macro getBBox] yMax] + [$trunk_layer getWidth]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create [$block findBTerm $port_name]]
  odb::dbBox_create $bpin $trunk_layer [expr {$trunk_x - $half_width}] 0 [expr {$trunk_x + $half_width}] $trunk_end
  $bpin setPlacementStatus FIRM
  puts [format "clock trunk: %s on %s at x %.3f from the edge to y %.3f" $port_name [$trunk_layer getName] \
    [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_end]]
}

# sram clock pins
# they are taken off the clock net while the tree is built and hung on the register tree after it,
# because the tree builder would give them a macro tree of their own that arrives apart from the flops
if {![info exists partition_clock_latency]} {
  set partition_clock_latency {}
}
set partition_pins {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $partition_clock_latency [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    dict set partition_pins [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    set flops {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] &&
          [[$sink getMTerm] getSigType] eq "CLOCK"} {
        lappend flops $sink
      }
    }
    if {[llength $flops] == 0} {
      error "no flop shares the clock net of [$inst getName]"
    }
    lappend macro_clocks [list $iterm $flops]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength $macro_clocks]; partition clock pins: [dict size $partition_pins]"

# clock gates
if {[info exists clock_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
    }
  }
}

set buffer BUFx12_ASAP7_75t_[lindex $vt_tags 0]
proc db_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# clock tree
# a level that gives the designed tree's settings gets that tree, the others the builder's
if {[info exists tree_line_um]} {
  source $::env(FLOW_DIR)/scripts/clock_tree.tcl
} else {
  source $::env(FLOW_DIR)/scripts/clock_builder.tcl
}

if {[info exists scan_reorder] && $scan_reorder} {
  source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
repair_exceptions
estimate_parasitics -placement

# repair with both corners loaded: setup binds at slow, hold at fast
# hold buffers on the partition inputs cost about twice their fast delay at slow, so setup is
# repaired again after hold with the buffers kept
set hold_margin 5
# repair_design leaves nets under case analysis alone, so the test enable, which fans out to every scan
# flop and clock gate, is freed while it runs and held at its functional value again after. The repair
# after global route does so too. A level that leaves that repair out, or sets tree_test_enable, buffers
# the test enable here, since left alone it reached the top's 21,549 scan flops unbuffered, with 1,814 ns
# of slew at SS (top-route-1), and the repair after global route then only sizes its tree
set test_enable {}
if {([info exists global_route_repair] && !$global_route_repair) || [info exists tree_test_enable]} {
  set test_enable [get_ports -quiet scan_en]
}
if {[llength $test_enable] > 0} {
  unset_case_analysis $test_enable
}
repair_design
if {[llength $test_enable] > 0} {
  set_case_analysis 0 $test_enable
}
repair_timing -setup -skip_last_gasp
hold_repair $hold_margin

# scan shift
# a chain hop between neighbouring flops is the shortest path there is, so hold is repaired with the
# shift constraints as well, and the functional ones are read again after
if {![info exists shift_in_session] || $shift_in_session} {
  read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
  hold_repair $hold_margin
  read_sdc $::env(SDC)
  repair_exceptions
}

repair_timing -setup -skip_last_gasp -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

write_db $::env(LEVEL_DIR)/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source $::env(FLOW_DIR)/scripts/route_reports.tcl
