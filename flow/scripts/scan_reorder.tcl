set block [ord::get_db_block]

# chains as stitched at placement
set listing_file $::env(LEVEL_DIR)/scan_chains.txt
set file [open $listing_file]
set chains {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line " "] bit index name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: $name of chain $bit is not in the design"
  }
  dict lappend chains $bit $inst
}
close $file

proc scan_reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc scan_reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# registers of a divided clock: the net of its generated clock's source pin, which the clock tree reaches
# through its buffers and the gates of the core clock
set divided_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port] && [get_property $clock is_generated]} {
      set net [[sta::sta_to_db_pin $source] getNet]
      if {$net ne "NULL"} {
        dict set divided_nets [$net getName] [get_name $clock]
      }
    }
  }
}
# the clock whose source net a register's clock pin reaches, walking up through buffers, inverters and
# clock gates; the core clock when none is met
proc scan_reorder_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[dict exists $::divided_nets [$net getName]]} {
      return [dict get $::divided_nets [$net getName]]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set next [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
          set next [[$driver findITerm CLK] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# new order
# each chain visits the registers of one clock leaf before it moves on, nearest first, so that a hop
# crosses leaves only where a leaf is done. Stitched by location alone, 15,559 of the top's hops missed
# hold across branches of its 585-ps tree, and hold repair stopped at the resizer's buffer limit (top-cts-2).
# A chain takes the core clock's registers first and a divided clock's last, so that its only hop between
# the two runs from the core clock into the divided one: the hops from the AXI4-Lite registers (axil_clk)
# into the counters (clk) missed hold at FF by up to 32.3 ps, and the flow leaves hold between the two
# clocks to sign-off (top-route-10).
set hops 0
set crossings_before 0
set crossings_after 0
set domain_hops_before 0
set domain_hops_after 0
set orders {}
dict for {bit members} $chains {
  set groups {}
  set leaf_of {}
  set domain_of {}
  set previous_leaf ""
  set previous_domain ""
  foreach inst $members {
    set leaf [scan_reorder_leaf $inst]
    dict set leaf_of $inst $leaf
    dict set domain_of $inst [scan_reorder_domain $inst]
    dict lappend groups $leaf $inst
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    if {$previous_leaf ne "" && [dict get $domain_of $inst] ne $previous_domain} {
      incr domain_hops_before
    }
    set previous_leaf $leaf
    set previous_domain [dict get $domain_of $inst]
  }
  set position {}
  foreach inst $members {
    dict set position $inst [scan_reorder_centre $inst]
  }
  # the chain starts at its first register of the core clock, if it has one
  set first [lindex $members 0]
  foreach inst $members {
    if {[dict get $domain_of $inst] eq ""} {
      set first $inst
      break
    }
  }
  lassign [dict get $position $first] x y
  set order [list $first]
  set leaf [dict get $leaf_of $first]
  set domain [dict get $domain_of $first]
  dict set groups $leaf [lsearch -all -inline -not -exact [dict get $groups $leaf] $first]
  set left [expr {[llength $members] - 1}]
  while {$left > 0} {
    set candidates [dict get $groups $leaf]
    if {[llength $candidates] == 0} {
      # another leaf of the same clock while the clock has any, then the divided clock's
      set candidates {}
      set others {}
      dict for {other rest} $groups {
        foreach inst $rest {
          if {[dict get $domain_of $inst] eq $domain} {
            lappend candidates $inst
          } else {
            lappend others $inst
          }
        }
      }
      if {[llength $candidates] == 0} {
        set candidates $others
      }
    }
    set best ""
    set best_distance 0
    foreach inst $candidates {
      lassign [dict get $position $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set next_leaf [dict get $leaf_of $best]
    if {$next_leaf ne $leaf} {
      incr crossings_after
    }
    if {[dict get $domain_of $best] ne $domain} {
      incr domain_hops_after
      if {$domain ne ""} {
        error "scan reorder: chain $bit hops from $domain into [dict get $domain_of $best] at [$best getName]"
      }
    }
    set leaf $next_leaf
    set domain [dict get $domain_of $best]
    dict set groups $leaf [lsearch -all -inline -not -exact [dict get $groups $leaf] $best]
    lappend order $best
    lassign [dict get $position $best] x y
    incr left -1
  }
  dict set orders $bit [list $members $order]
  incr hops [expr {[llength $members] - 1}]
}

# loads that a register's output reaches through buffers, scan inputs and ports left out
proc scan_reorder_reach {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_reorder_reach $output]
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort -unique $loads]
}

# restitch
# the first register keeps the chain's input net and the last one takes over the chain's output, be it
# the port or its buffer; buffers that served the old hops and now drive nothing are removed
set buffers_removed 0
set tail_loads {}
dict for {bit entry} $orders {
  set old_last [lindex [lindex $entry 0] end]
  dict set tail_loads $bit [list $old_last [scan_reorder_reach [[$old_last findITerm QN] getNet]]]
}
dict for {bit entry} $orders {
  lassign $entry members order
  set old_last [lindex $members end]
  set old_tail [[$old_last findITerm QN] getNet]
  set head [[[lindex $members 0] findITerm SI] getNet]
  set output [$block findBTerm "scan_out\[$bit\]"]
  if {$output eq "NULL"} {
    error "scan reorder: chain $bit has no scan_out\[$bit\]"
  }

  # the pin that the new last register takes over on the way to the scan output: walking back from the
  # port through buffers, the first net that is the old last register's output, or that also feeds other
  # loads, keeps its driver, and the pin on it that leads to the port moves to the new last register. A
  # buffer that also fed the old last register's functional loads had its input moved as well, and the
  # join pointer of g_pull[6] fed its entry 15's enable from u_payload_port's in_data[46] (top-route-2:
  # equiv, 118 registers' next states)
  set tail_sink $output
  set net [$output getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$net eq $old_tail || $loads > 1} {
      break
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan reorder: scan_out\[$bit\] is not reached from [$old_last getName] through buffers"
    }
    set tail_sink [[$driver getInst] findITerm A]
    set net [$tail_sink getNet]
  }

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  if {$previous ne $old_tail} {
    $tail_sink disconnect
    $tail_sink connect $previous
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr buffers_removed
    set removed 1
  }
}

# each chain's old last register still reaches the functional loads that it reached before
dict for {bit entry} $tail_loads {
  lassign $entry old_last loads
  set now [scan_reorder_reach [[$old_last findITerm QN] getNet]]
  set lost {}
  foreach load $loads {
    if {[lsearch -exact -sorted $now $load] < 0} {
      lappend lost $load
    }
  }
  if {[llength $lost] > 0} {
    error "scan reorder: chain $bit's old last register [$old_last getName] no longer reaches [join $lost {, }]"
  }
}

# new listing
set file [open $::env(LEVEL_DIR)/scan_chains_tree.txt w]
dict for {bit entry} $orders {
  lassign $entry members order
  set index 0
  foreach inst $order {
    puts $file "$bit $index [$inst getName]"
    incr index
  }
}
close $file
puts [format "scan reorder: %d hops, %d across clock leaves before and %d after, %d hop buffers removed" \
  $hops $crossings_before $crossings_after $buffers_removed]
puts [format "scan reorder: %d hops between clocks before and %d after, every one into a divided clock" \
  $domain_hops_before $domain_hops_after]
