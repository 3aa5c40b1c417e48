read_db $::env(DB)
set block [ord::get_db_block]

# well taps and other physical cells have no model
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}

# hardened partitions without a model get a module with their ports and undriven outputs
set stubs [open $::env(STUBS) w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $::env(MODELS)} {
    dict set masters [$master getName] $master
  }
}
dict for {name master} $masters {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      set width [expr {[dict exists $ports $bus] ? max([lindex [dict get $ports $bus] 1], $bit + 1) : $bit + 1}]
      dict set ports $bus [list $direction $width]
    } else {
      dict set ports [$mterm getName] [list $direction 0]
    }
  }
  puts $stubs "module $name ([join [dict keys $ports] {, }]);"
  dict for {port shape} $ports {
    lassign $shape direction width
    puts $stubs [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $port;" : "  $direction $port;"}]
  }
  puts $stubs "endmodule"
}
close $stubs

write_verilog $::env(NETLIST)
