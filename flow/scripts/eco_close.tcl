# last setup and hold misses of a partition, on the routed database after the swap stage
# The fix stage's repair met setup and hold by its own estimate, and the route of the nets that it touched
# drew some of them longer: the carry words from column 3's macro into the egress (-47.4 ps at SS), the
# output egr_done_tag[6] (-55.1 ps) and hold at seven egr_req_data inputs (-13.5 ps at FF) by sign-off
# (gather-route-8). This stage repairs with margins that cover such a detour, so that the routed result
# keeps a positive slack, and routes again only the nets whose pins changed.
set input_db $::env(LEVEL_DIR)/5_5_swap.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells SDFH*]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# the swap stage changed masters only, so the fix stage's extraction holds for every wire. The constraints
# are read after the parasitics, as sign-off chooses the ports' reference register on extracted wires.
estimate_parasitics -placement
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_4_fix.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]

proc slack_summary {label} {
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner typical]]
}
slack_summary "start"

set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# port registers near their mean clock arrival
# sign-off wants every register at a port within 44.4 ps of the port registers' mean arrival. In
# gather-route-8, 76 of them were later, all behind four leaf buffers near (145, 70) that hang on a branch
# net driven from (186.7, 60.8): the leaf inputs arrived 48 ps after that driver, 0.9 ps an um, and with
# their slow input slew the leaves took 56 ps more, where the leaves beside them took 40. Each leaf buffer
# whose port registers arrive more than port_late_ps after the mean at SS moves to the branch net of the
# same ungated tree whose driver's arrival plus 0.9 ps an um of distance is least, if that gains 25 ps.
set port_late_ps 35.0
set branch_reach_um 70.0
set branch_fanout_cap 14
set wire_ps_per_um 0.9
proc close_through {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "forward"} {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend found {*}[close_through [[$inst findITerm Y] getNet] forward]
      } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend found {*}[close_through [[$inst findITerm A] getNet] backward]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}
proc close_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# the first cell above a clock buffer that is not a buffer (a clock gate, say), or the clock port
proc close_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [close_driver $net]
    if {$driver eq "NULL"} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return ""
}
proc close_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc close_distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
    continue
  }
  foreach inst [close_through $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]] {
    dict set port_registers [$inst getName] $inst
  }
}
sta::worst_slack_cmd max
set arrivals {}
set sum 0.0
dict for {name inst} $port_registers {
  set arrival [close_arrival "[$inst getName]/CLK"]
  dict set arrivals $name $arrival
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / max(1, [dict size $arrivals])}]
# every register behind a leaf counts, since sign-off's set of port registers is wider than the one
# traced here through buffers and inverters
set late_leaves {}
set leaf_lateness {}
set all_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![[$inst getMaster] isBlock] &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    dict set all_arrivals [$inst getName] [list $inst [close_arrival "[$inst getName]/CLK"]]
  }
}
dict for {name entry} $all_arrivals {
  lassign $entry register arrival
  if {$arrival > $mean + $port_late_ps} {
    set leaf [close_driver [[$register findITerm CLK] getNet]]
    if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict set late_leaves [$leaf getName] $leaf
      set lateness [expr {$arrival - $mean}]
      if {![dict exists $leaf_lateness [$leaf getName]] || $lateness > [dict get $leaf_lateness [$leaf getName]]} {
        dict set leaf_lateness [$leaf getName] $lateness
      }
    }
  }
}
puts [format "port registers: %d, mean clock arrival %.1f ps at SS, %d leaf buffers with some over %.1f ps" \
  [dict size $port_registers] $mean [dict size $late_leaves] [expr {$mean + $port_late_ps}]]
# branch nets: clock nets whose every load is a clock buffer
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [close_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set loads 0
  set all_buffers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set all_buffers 0
    }
  }
  if {$all_buffers && $loads > 0} {
    dict set branches [$net getName] [list $driver $loads]
  }
}
set rehung_nets {}
dict for {name leaf} $late_leaves {
  set input [[$leaf findITerm A] getNet]
  set now [close_driver $input]
  set now_arrival [expr {[close_arrival "[$now getName]/Y"] + $wire_ps_per_um * [close_distance_um $now $leaf]}]
  # the leaf's input should come earlier by its worst port register's lateness less 20 ps, which leaves
  # room for the faster leaf that a sharper input edge gives; a branch far earlier than that would make
  # the leaf's registers early instead
  set goal [expr {$now_arrival - ([dict get $leaf_lateness $name] - 20.0)}]
  set best ""
  set best_cost 1e9
  set best_arrival 0.0
  # only a branch of the same ungated tree
  set root [close_root $leaf]
  dict for {branch entry} $branches {
    lassign $entry driver loads
    if {$branch eq [$input getName] || $loads >= $branch_fanout_cap ||
        [close_distance_um $driver $leaf] > $branch_reach_um || $root eq "" || [close_root $driver] ne $root} {
      continue
    }
    set arrival [expr {[close_arrival "[$driver getName]/Y"] + $wire_ps_per_um * [close_distance_um $driver $leaf]}]
    if {$arrival <= $now_arrival - 25.0 && $arrival >= $goal - 30.0 && abs($arrival - $goal) < $best_cost} {
      set best $branch
      set best_cost [expr {abs($arrival - $goal)}]
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts "leaf buffer $name: no branch within reach"
    continue
  }
  set target [$block findNet $best]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $target
  lassign [dict get $branches $best] driver loads
  dict set branches $best [list $driver [expr {$loads + 1}]]
  dict set rehung_nets [$input getName] 1
  dict set rehung_nets $best 1
  puts [format "leaf buffer %s moved from %s (%.1f ps expected at its input) to %s (%.1f ps, %.1f um away)" \
    $name [$input getName] $now_arrival $best $best_arrival [close_distance_um $driver $leaf]]
}
dict for {name flag} $rehung_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# the changed nets take placement estimates: their parasitics are left out of the extraction read again
estimate_parasitics -placement
set spef_file $::env(LEVEL_DIR)/5_4_fix.spef
if {[dict size $rehung_nets] > 0} {
  set spef_file $::env(LEVEL_DIR)/reports/5_6_close_kept.spef
  exec python3 $::env(FLOW_DIR)/scripts/spef_drop.py $::env(LEVEL_DIR)/5_4_fix.spef $spef_file {*}[dict keys $rehung_nets]
}
foreach spef_corner $corners {
  read_spef -corner $spef_corner $spef_file
}
slack_summary "leaf buffers moved"

# margins: the largest detour of a repaired path in the fix stage's route was 57 ps at SS (egr_done_tag[6],
# +0.1 ps estimated, -55.9 ps routed), and hold at the ports moved by up to 15 ps
set setup_margin 40
set hold_margin 12
# the rebuffering move stops on a routed net here (RSZ-0074, no tree from the global routes for a repair
# buffer's net), so setup is repaired by sizing, threshold voltage, pin swaps and cloning
set setup_options {-skip_last_gasp -skip_buffer_removal -skip_buffering}
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
slack_summary "setup repaired"
hold_repair $hold_margin
if {![info exists shift_in_session] || $shift_in_session} {
  read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
  hold_repair $hold_margin
  read_sdc $::env(SDC)
  repair_exceptions
}
slack_summary "hold repaired"
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
slack_summary "estimated"

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins were touched are routed again; a threshold-voltage swap keeps its wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    set layout [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
    if {[regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""] eq $layout && [$inst getLocation] eq $location} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name flag} $rehung_nets {
  dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion

source $::env(FLOW_DIR)/scripts/eco_route.tcl
eco_detailed_route $::env(LEVEL_DIR)/reports/5_6_close_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/5_6_close.odb

# the stage's report reads the new extraction with the constraints read after it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_6_close.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_6_close.spef
}
read_sdc $::env(SDC)
repair_exceptions
set_propagated_clock [all_clocks]
slack_summary "routed"
set stage 5_6_close
source $::env(FLOW_DIR)/scripts/route_reports.tcl
