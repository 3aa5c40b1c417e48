source scripts/load_design.tcl

set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
if {$::env(PROPAGATED)} {
  puts "flat $check at $corner: routed levels, extracted parasitics, propagated clocks"
} else {
  puts "flat $check at $corner: PLACED levels, wires estimated from placement, ideal clocks. This is an estimate, not sign-off."
}

# every driver with loads must carry parasitics, apart from ideal clock nets before the tree
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set ideal_clock_nets 0
set unparsed {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    lappend unparsed $line
    continue
  }
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    set pin [expr {[llength $port] == 1 ? [sta::get_port_pin $port] : ""}]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    lappend unparsed $line
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    continue
  }
  if {!$::env(PROPAGATED) && [llength [get_property $pin clocks]] > 0} {
    incr ideal_clock_nets
    continue
  }
  lappend unannotated "$section [get_full_name $pin]"
}
puts "parasitics: [llength $unannotated] loaded drivers without them, $ideal_clock_nets ideal clock nets left out"
foreach entry [lrange $unannotated 0 19] {
  puts "  $entry"
}

# worst paths, and the figures taken straight from the timer
set report $::env(REPORT)
report_checks -path_delay $side -group_path_count 20 -fields {cap slew fanout} -digits 1 > $report
report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $report
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set violations [sta::endpoint_violation_count $side]

set problems {}
if {[llength $unparsed] > 0} {
  lappend problems "[llength $unparsed] lines of the annotation report not understood, first: [lindex $unparsed 0]"
}
if {[llength $unannotated] > 0} {
  lappend problems "[llength $unannotated] loaded drivers have no parasitics"
}
# the timer gives 1e30 s when nothing is constrained
if {![string is double -strict $worst] || abs($worst) > 1.0} {
  lappend problems "no constrained $check path"
}
foreach problem $problems {
  puts "UNMEASURED $problem"
}
if {[llength $problems] > 0} {
  puts "RESULT $check $corner UNMEASURED"
  exit 2
}
set worst_ps [sta::time_sta_ui $worst]
set total_ps [sta::time_sta_ui $total]
set result [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
puts [format "RESULT %s %s worst %.1f ps total %.1f ps endpoints %d %s" $check $corner $worst_ps $total_ps $violations $result]
exit [expr {$result ne "PASS"}]
