# the hand-off copy is read on the hand-off netlist, without the sign-off procedures
set platform $::env(FLOW_HOME)/platforms/asap7
sta::set_thread_count $::env(THREADS)
suppress_msg 1212
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set corner_letters [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_letters}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list %CORNER% $corner] $lib]
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

read_sdc $::env(SDC)
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  puts "FAIL $::env(SDC) loads the sign-off procedures"
  exit 1
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_CHECK)

# both sessions must hold the same constraints, line for line
proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}
set expected [read_lines $::env(SDC_RESOLVED)]
set found [read_lines $::env(SDC_CHECK)]
set differences 0
foreach want $expected got $found {
  if {$want ne $got} {
    if {[incr differences] <= 10} {
      puts "differs: $::env(SDC_RESOLVED): $want"
      puts "         $::env(SDC_CHECK): $got"
    }
  }
}
if {$differences} {
  puts "FAIL $::env(SDC): $differences lines differ from the constraints of the session that wrote it"
  exit 1
}
puts "PASS $::env(SDC): [llength $expected] lines of constraints as read with the sign-off procedures"
