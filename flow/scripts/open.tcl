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

# libraries of one corner
set corner_letters [dict get {slow SS fast FF typical TT} $corner]
set lib_files {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend lib_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_letters}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  lappend lib_files [string map [list %CORNER% $corner] $lib]
}

if {[info exists input_db]} {
  read_db $input_db
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
}
source $platform/liberty_suppressions.tcl
foreach lib $lib_files {
  read_liberty $lib
}
if {![info exists input_db]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

source $::env(FLOW_DIR)/$level/floorplan.tcl
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {![info exists skip_sdc]} {
  read_sdc $::env(SDC)
}
