set block [ord::get_db_block]
set max_chain_length 1000

# own chain ports: a scan input that nothing reads yet, and its scan output
set chain_ports {}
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
    error "scan stitch: scan_in\[$bit\] has no scan_out\[$bit\]"
  }
  set output_net [$output getNet]
  if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 0} {
    error "scan stitch: scan_out\[$bit\] is still driven; scan_swap.tcl frees it from its constant"
  }
  lappend chain_ports [list $bit $bterm $output]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  error "scan stitch: [$block getName] has no free scan_in port"
}

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan stitch: [$inst getName] is already on a chain"
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan stitch: no scan flops in [$block getName]"
}
if {$flop_count < $chain_count || $flop_count > $chain_count * $max_chain_length} {
  error "scan stitch: $flop_count flops do not fit $chain_count chains of $max_chain_length"
}

# extent of a group of flops
proc scan_extent {members} {
  lassign [lindex $members 0] inst x0 y0
  set x1 $x0
  set y1 $y0
  foreach member $members {
    lassign $member inst x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# chain regions
# each group of flops is cut across the longer side of its extent, in proportion to the chains on
# either side, until a group holds one chain; the cut goes by count, so the chains stay balanced
set groups [list [list $chain_count $flops]]
set regions {}
while {[llength $groups] > 0} {
  set groups [lassign $groups group]
  lassign $group share members
  lassign [scan_extent $members] x0 y0 x1 y1
  if {$share == 1} {
    lappend regions [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $members $x0 $y0 $x1 $y1]
    continue
  }
  set members [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $members]
  set lower_share [expr {$share / 2}]
  set lower_count [expr {int(round(double([llength $members]) * $lower_share / $share))}]
  lappend groups [list $lower_share [lrange $members 0 $lower_count-1]]
  lappend groups [list [expr {$share - $lower_share}] [lrange $members $lower_count end]]
}

# regions to ports, both taken west to east and then south to north
proc scan_port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set regions [lsort -integer -index 0 [lsort -integer -index 1 $regions]]
set ordered_ports {}
foreach port $chain_ports {
  lappend ordered_ports [list {*}[scan_port_centre [lindex $port 1]] $port]
}
set ordered_ports [lsort -integer -index 0 [lsort -integer -index 1 $ordered_ports]]

# snake through stripes laid along the longer side of each region, out from the corner nearest the
# ports on the even stripes and back on the odd ones, so that the chain also ends near its scan output.
# A stripe is about as wide as the spacing of the flops, and their count is even.
set chains {}
foreach region $regions port $ordered_ports {
  lassign $region centre_x centre_y members x0 y0 x1 y1
  lassign $port port_x port_y chain_port
  if {$x1 - $x0 >= $y1 - $y0} {
    lassign [list 2 $y0 $y1 $port_y 1 $x0 $x1 $port_x] across across_low across_high port_across along along_low along_high port_along
  } else {
    lassign [list 1 $x0 $x1 $port_x 2 $y0 $y1 $port_y] across across_low across_high port_across along along_low along_high port_along
  }
  set width [expr {$across_high - $across_low + 1}]
  set spacing [expr {sqrt(2.0 * $width * max($along_high - $along_low, 1) / [llength $members])}]
  set stripes [expr {max(2, 2 * int(round($width / $spacing / 2)))}]
  set stripe [expr {int(ceil(double($width) / $stripes))}]
  set across_near [expr {abs($port_across - $across_high) < abs($port_across - $across_low) ? $across_high : $across_low}]
  set along_near [expr {abs($port_along - $along_high) < abs($port_along - $along_low) ? $along_high : $along_low}]
  set keyed {}
  foreach member $members {
    set band [expr {min(abs([lindex $member $across] - $across_near) / $stripe, $stripes - 1)}]
    set turn [expr {$band % 2 == 0 ? $band / 2 : $stripes - 1 - $band / 2}]
    set position [expr {abs([lindex $member $along] - $along_near)}]
    lappend keyed [list $turn [expr {$turn % 2 == 0 ? $position : -$position}] {*}$member]
  }
  lappend chains [list $chain_port [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]]
}

# stitch: scan_in to SI, each QN to the next SI, the last QN to scan_out
set listing [open $::env(LEVEL_DIR)/scan_chains.txt w]
set longest 0
set shortest $max_chain_length
set total_length 0.0
set dbu [$block getDbUnitsPerMicron]
foreach chain $chains {
  lassign $chain chain_port members
  lassign $chain_port bit input_port output_port
  set previous [$input_port getNet]
  lassign [scan_port_centre $input_port] last_x last_y
  set wire 0.0
  set index 0
  foreach member $members {
    lassign $member turn order inst x y
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $listing "$bit $index [$inst getName]"
    incr index
  }
  lassign [scan_port_centre $output_port] out_x out_y
  set wire [expr {($wire + abs($out_x - $last_x) + abs($out_y - $last_y)) / $dbu}]

  # the port moves onto the last flop's output net
  set output_net [$output_port getNet]
  $output_port disconnect
  odb::dbNet_destroy $output_net
  $output_port connect $previous

  set length [llength $members]
  set longest [expr {max($longest, $length)}]
  set shortest [expr {min($shortest, $length)}]
  set total_length [expr {$total_length + $wire}]
  puts [format "scan stitch: chain %d, %d flops, %.0f um" $bit $length $wire]
}
close $listing

puts [format "scan stitch: %d flops on %d chains of %d to %d, %.0f um of chain wire" \
  $flop_count $chain_count $shortest $longest $total_length]
