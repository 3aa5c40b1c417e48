set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.270]
set site_width [ord::microns_to_dbu 0.054]

# the register behind a port, directly or through one buffer or inverter
proc pin_register_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [pin_register_driver $net]
    for {set depth 0} {$driver ne "NULL" && $depth < 2} {incr depth} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        return [list $inst]
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return {}
      }
      set driver [pin_register_driver [[lindex $inputs 0] getNet]]
    }
    return {}
  }
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          if {[[$iterm getMTerm] getName] in {D}} {
            lappend registers $inst
          }
        } elseif {![$master isBlock] && [llength [$inst getITerms]] <= 4} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# seeds beside the pins
# a register on a port starts next to its pin and is held there through global placement, so that the
# logic around it is drawn to the edge rather than the register to the logic. Left free, g_pull[6]'s
# pull_valid register stood 274 um east of its west pin beside the queue that feeds it, and the ready
# path to its pull gate missed setup by 108 ps (top-cts-2).
set seeds {}
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $pin_register_ports {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  foreach inst [pin_register $bterm] {
    if {![dict exists $seeds [$inst getName]]} {
      dict set seeds [$inst getName] [list $inst $side $pin_y]
    }
  }
}
if {[dict size $seeds] == 0} {
  error "pin registers: no register found on the ports $pin_register_ports"
}

# columns along each edge, filled in the order of the pins
set widest 0
dict for {name seed} $seeds {
  set widest [expr {max($widest, [[[lindex $seed 0] getMaster] getWidth])}]
}
set pitch [expr {$widest + 4 * $site_width}]
foreach side {west east} {
  set members {}
  dict for {name seed} $seeds {
    lassign $seed inst seed_side pin_y
    if {$seed_side eq $side} {
      lappend members [list $inst $pin_y]
    }
  }
  set members [lsort -integer -index 1 $members]
  set tops [lrepeat $pin_register_columns [$core yMin]]
  foreach member $members {
    lassign $member inst pin_y
    set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set best -1
    for {set column 0} {$column < $pin_register_columns} {incr column} {
      if {[lindex $tops $column] <= $y} {
        set best $column
        break
      }
    }
    # every column is taken at this height: the lowest free row of all
    if {$best < 0} {
      set best 0
      for {set column 1} {$column < $pin_register_columns} {incr column} {
        if {[lindex $tops $column] < [lindex $tops $best]} {
          set best $column
        }
      }
      set y [lindex $tops $best]
    }
    set y [expr {min($y, [$core yMax] - $row_height)}]
    lset tops $best [expr {$y + $row_height}]
    set offset [expr {$best * $pitch + [ord::microns_to_dbu 1.0]}]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + $offset}]
    } else {
      set x [expr {[$core xMax] - $offset - [[$inst getMaster] getWidth]}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  set used 0
  foreach top $tops {
    if {$top > [$core yMin]} {
      incr used
    }
  }
  puts [format "pin registers: %d on the %s edge in %d columns" [llength $members] $side $used]
}
set pin_register_seeds [dict values $seeds]
