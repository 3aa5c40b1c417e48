# prints the [power] sources of frx_top for the sign-off configuration: one feed point for each bump,
# where a rail's m9 strap crosses an m8 strap of the same rail, so that each rail has a bump every 40 um
# in both directions. Run: openroad -exit scripts/bump_sources.tcl with DB set to the top's grid database.
read_db $::env(DB)
set block [ord::get_db_block]

# the bands have m8 straps between the bump rows, and pdngen adds m9 straps of its own where a band has
# none, so only the crossings on the rail's 40-um lattice become bumps. The lattice is the one that holds
# the most crossings in each direction.
set bump_pitch [ord::microns_to_dbu 40.0]
proc lattice_origin {values pitch} {
  set counts {}
  foreach value $values {
    dict incr counts [expr {$value % $pitch}]
  }
  set best ""
  dict for {residue count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $residue
    }
  }
  return $best
}

set points {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set horizontal {}
  set vertical {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8" && [$box getDX] > [$box getDY]} {
        lappend horizontal [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "M9" && [$box getDY] > [$box getDX]} {
        lappend vertical [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set candidates {}
  foreach strap $vertical {
    lassign $strap x y_low y_high
    foreach row $horizontal {
      lassign $row x_low x_high y
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        lappend candidates [list $x $y]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "no m8 and m9 crossing on $net_name"
  }
  set candidates [lsort -unique $candidates]
  set x_origin [lattice_origin [lmap point $candidates {lindex $point 0}] $bump_pitch]
  set y_origin [lattice_origin [lmap point $candidates {lindex $point 1}] $bump_pitch]
  set crossings {}
  foreach point $candidates {
    lassign $point x y
    if {$x % $bump_pitch == $x_origin && $y % $bump_pitch == $y_origin} {
      lappend crossings [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if {[llength $crossings] == 0} {
    error "no m8 and m9 crossing of $net_name on the bump lattice"
  }
  dict set points $net_name $crossings
}

puts "\[power\]"
dict for {net_name crossings} $points {
  puts "sources.$net_name = \["
  foreach crossing $crossings {
    puts "  $crossing,"
  }
  puts "\]"
}
