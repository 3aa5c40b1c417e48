set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
sta::set_thread_count $::env(THREADS)
suppress_msg 1212

# every input must exist before anything is read
set netlists $::env(NETLISTS)
set parasitics {}
foreach entry $::env(PARASITICS) {
  lassign [split $entry =] path file
  lappend parasitics $path $file
}
set libraries [lmap lib $::env(LIBS) {string map [list %CORNER% $corner] $lib}]
set missing {}
foreach file [list {*}$netlists {*}[dict values $parasitics] {*}$libraries $::env(SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "MISSING [join $missing "\nMISSING "]"
  exit 2
}

# standard cells of one corner, every threshold voltage
set corner_letters [dict get {slow SS fast FF typical TT} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_letters}_nldm_*.lib*]] 0]
  }
}
foreach lib $libraries {
  read_liberty $lib
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(TOP)

# a partition's parasitics go under each of its instances
dict for {path file} $parasitics {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
