set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $::env(THREADS)
file mkdir $build/reports

# vt flavours named by synthesis, first one first
set vt_tags {}
foreach vt $::env(VT_LIST) {
  lappend vt_tags [string map {VT ""} $vt]
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files {*}$::env(MACRO_LEFS)

# libraries of one corner, or of each corner named in CORNERS for repair across corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set lib_files {}
foreach lib_corner $corners {
  set corner_letters [dict get {slow SS fast FF typical TT} $lib_corner]
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      dict lappend lib_files $lib_corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_letters}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    dict lappend lib_files $lib_corner [string map [list %CORNER% $lib_corner] $lib]
  }
}

if {[info exists input_db]} {
  read_db $input_db
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
}
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
  dict for {lib_corner libs} $lib_files {
    foreach lib $libs {
      read_liberty -corner $lib_corner $lib
    }
  }
} else {
  foreach lib [dict get $lib_files $corners] {
    read_liberty $lib
  }
}
if {![info exists input_db]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

source $::env(FLOW_DIR)/$level/floorplan.tcl
if {![info exists repair_hold_exclusions]} {
  set repair_hold_exclusions {}
}
# hold repair that stops at the resizer's buffer limit (RSZ-0060) leaves the rest to the next stage
proc hold_repair {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at the buffer limit: $message"
  }
}
proc repair_exceptions {} {
  foreach {from to} $::repair_hold_exclusions {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {![info exists skip_sdc]} {
  read_sdc $::env(SDC)
}
