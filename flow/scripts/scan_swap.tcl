set block [ord::get_db_block]
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc scan_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# net behind any buffers and inverters
proc scan_source_net {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      return $net
    }
    set inputs [scan_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [lindex $inputs 0]
  }
  return $net
}

# tie cells, and buffers or inverters behind them
proc scan_constant {net} {
  set source [scan_source_net $net]
  if {$source eq "NULL" || [scan_driver $source] eq "NULL"} {
    return 0
  }
  set inst [[scan_driver $source] getInst]
  return [expr {![[$inst getMaster] isSequential] && [llength [scan_inputs $inst]] == 0}]
}

# a flop with an asynchronous reset is accepted only as a reset synchronizer stage: its reset comes
# straight from a port, and its data from a tie cell or from the stage before on the same reset
proc scan_synchronizer_stage {inst} {
  set reset [scan_pin_net $inst RESETN]
  if {$reset eq "NULL" || [llength [[scan_source_net $reset] getBTerms]] == 0} {
    return 0
  }
  set data [scan_pin_net $inst D]
  if {$data eq "NULL"} {
    return 0
  }
  if {[scan_constant $data]} {
    return 1
  }
  set driver [scan_driver [scan_source_net $data]]
  return [expr {$driver ne "NULL" && [scan_pin_net [$driver getInst] RESETN] eq $reset}]
}

# a driver and those cells behind it that drive nothing else
proc scan_remove_constant {net} {
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set inputs [scan_inputs $inst]
  $driver disconnect
  odb::dbInst_destroy $inst
  set removed 1
  foreach input $inputs {
    set readers 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$input getBTerms]] == 0} {
      incr removed [scan_remove_constant $input]
      odb::dbNet_destroy $input
    }
  }
  return $removed
}

# scan flops of each threshold flavour, by drive
set scan_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      dict lappend scan_masters $flavour [list $drive $master]
    }
  }
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: [$block getName] has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
set area_before [scan_cell_area $block]

# swap
# swapMaster refuses a master with more pins (ODB-0045), so each flop is rebuilt under its own name
# with its connections, placement and orientation carried over
set swapped {}
set skipped {}
set unswappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour] && [dict exists $scan_masters $flavour]} {
    set scan_master ""
    set distance 1e9
    foreach candidate [dict get $scan_masters $flavour] {
      lassign $candidate scan_drive master_candidate
      if {abs($scan_drive - $drive) < $distance} {
        set distance [expr {abs($scan_drive - $drive)}]
        set scan_master $master_candidate
      }
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    dict incr swapped "$name -> [$scan_master getName]"
  } elseif {[$master isBlock] || ![$master isSequential] || [string match ICG* $name] || [string match SDFH* $name]} {
    continue
  } elseif {[$inst findITerm RESETN] ne "NULL" && [scan_synchronizer_stage $inst]} {
    lappend skipped [$inst getName]
  } else {
    lappend unswappable "[$inst getName] ($name)"
  }
}

# own chain ports
# a scan input that nothing reads marks an own chain, whose scan output synthesis tied to a constant.
# The constant goes now, because a cell deleted after timing-driven placement leaves a stale driver
# in repair_design (ORD-2018 or a crash). The stitch drives the port later.
set freed 0
set removed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set output [$block findBTerm "scan_out\[$bit\]"]
  if {$output eq "NULL"} {
    error "scan swap: scan_in\[$bit\] has no scan_out\[$bit\]"
  }
  set output_net [$output getNet]
  if {$output_net ne "NULL" && [scan_driver $output_net] ne "NULL"} {
    if {![scan_constant $output_net] || [llength [$output_net getITerms]] > 1} {
      error "scan swap: scan_out\[$bit\] is driven by logic, not by a constant of its own"
    }
    incr removed [scan_remove_constant $output_net]
  }
  incr freed
}

# report
set total 0
dict for {pair count} $swapped {
  puts "scan swap: $count $pair"
  incr total $count
}
puts "scan swap: $total flops swapped, [llength $skipped] synchronizer stages skipped"
foreach name $skipped {
  puts "scan swap: skipped $name"
}
puts "scan swap: $freed scan outputs freed, $removed constant cells removed"
puts [format "scan swap: cell area %.1f um2 before, %.1f um2 after" \
  [expr {$area_before / $area_unit}] [expr {[scan_cell_area $block] / $area_unit}]]
if {[llength $unswappable] > 0} {
  error "scan swap: [llength $unswappable] flops have no scan equivalent: [lrange $unswappable 0 9]"
}
