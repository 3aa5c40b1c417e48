set input_db $::env(DB)
source flow/scripts/open.tcl

set block [ord::get_db_block]
set problems 0

# timing setup: every endpoint constrained, every register clocked
puts "CHECK timing setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is not fixed ([$inst getPlacementStatus])"
    incr problems
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr problems
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr problems
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other getName]"
      incr problems
    }
  }
}
puts "CHECK [llength $macros] macros"

# every supply pin on its supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL $unconnected supply pins unconnected"
  incr problems
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid $net: $message"
    incr problems
  }
}

puts "CHECK done, $problems problems in the database"
exit [expr {$problems > 0}]
