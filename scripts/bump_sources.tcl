# prints the [power] sources of frx_top for the sign-off configuration: one feed point for each bump,
# where a rail's m9 strap crosses an m8 strap of the same rail, so that each rail has a bump every 40 um
# in both directions. Run: openroad -exit scripts/bump_sources.tcl with DB set to the top's grid database.
read_db $::env(DB)
set block [ord::get_db_block]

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
  set crossings {}
  foreach strap $vertical {
    lassign $strap x y_low y_high
    foreach row $horizontal {
      lassign $row x_low x_high y
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        lappend crossings [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  set crossings [lsort -unique $crossings]
  if {[llength $crossings] == 0} {
    error "no m8 and m9 crossing on $net_name"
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
