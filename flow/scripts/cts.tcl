set input_db $::env(LEVEL_DIR)/3_place.odb
source $::env(FLOW_DIR)/scripts/open.tcl

# the scan flops are barred from synthesis, but once swapped in they may be resized
unset_dont_use [get_lib_cells SDFH*]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# clock nets are estimated as m5 wire, which has about 19 ohm/um against the platform's 51 for clocks
set_wire_rc -clock -layer M5

# sram clock pins
# they are taken off the clock net while the tree is built and hung on the register tree after it,
# because the tree builder would give them a macro tree of their own that arrives apart from the flops
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
puts "macro clock pins off the tree: [llength $macro_clocks]"

# clock tree
set buffer BUFx12_ASAP7_75t_[lindex $vt_tags 0]
repair_clock_inverters
# dummy loads are left out: with two corners loaded the builder finds no layout master for them (CTS-0118)
# levels are balanced so that registers behind clock gates arrive with the free-running ones
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load -root_buf $buffer \
  -buf_list $buffer

# each sram clock pin gets a buffer of its own beside it, fed from the net that drives the leaf
# buffer of the nearest flop that shared its clock, so it arrives with the flops without loading that leaf
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm flops
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    lassign [$flop getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf_driver [[[$best getNet] getFirstOutput] getInst]
  set branch [[$leaf_driver findITerm A] getNet]
  $iterm connect $branch
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $buffer -net [$branch getName] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "%s/%s fed from %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$branch getName] [$leaf_driver getName]]
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# repair with both corners loaded: setup binds at slow, hold at fast
# hold buffers on the partition inputs cost about twice their fast delay at slow, so setup is
# repaired again after hold with the buffers kept
set hold_margin 5
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# scan shift
# a chain hop between neighbouring flops is the shortest path there is, so hold is repaired with the
# shift constraints as well, and the functional ones are read again after
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC)

repair_timing -setup -skip_last_gasp -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

write_db $::env(LEVEL_DIR)/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source $::env(FLOW_DIR)/scripts/route_reports.tcl
