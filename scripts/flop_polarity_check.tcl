set top $::env(LEVEL)
set work $::env(CHECK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work

# cell models
# gates are read with their liberty functions, while flops, clock gates, memories and partitions stay black
# boxes and become cut points
set gate_libraries {}
set box_libraries {}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend gate_libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
  lappend box_libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib*]] 0]
}
foreach library $::env(MACRO_LIBS) {
  lappend box_libraries [string map {%CORNER% slow} $library]
}

# complemented flops
# such a flop is rebuilt around a black box under its own name, with an inverter on each side, so that its cut
# input and output carry the values of the unchanged flop
set file [open $work/cut_flop.v w]
puts $file "module polarity_cut_flop (input CLK, input D, output QN);\nendmodule"
close $file
set file [open $work/complement_techmap.v w]
puts $file "module polarity_complement_flop (input CLK, input D, output QN);
  wire stored;
  polarity_cut_flop _TECHMAP_REPLACE_ (.CLK(CLK), .D(~D), .QN(stored));
  assign QN = ~stored;
endmodule"
close $file

set file [open $::env(COMPLEMENTED)]
set complemented [split [string trim [read $file]] \n]
close $file
set file [open $work/complemented.sel w]
foreach name $complemented {
  puts $file "$top/$name"
}
close $file

proc load_netlist {netlist} {
  global gate_libraries box_libraries top work
  yosys design -reset
  yosys read_liberty -lib {*}$box_libraries
  yosys read_liberty -ignore_miss_func {*}$gate_libraries
  yosys read_verilog -lib $work/cut_flop.v
  yosys read_verilog $netlist
  yosys hierarchy -top $top
  yosys setattr -mod -unset keep_hierarchy
  yosys scratchpad -set flatten.separator /
  yosys flatten -noscopeinfo
}

# netlist before the step
load_netlist $::env(GOLD)
yosys tee -q expose -evert c:*
yosys rename -hide w:* x:* %d
yosys rename $top gold
yosys design -stash gold

# netlist after the step, its complemented flops turned back
load_netlist $::env(GATE)
yosys select -set complemented -read $work/complemented.sel
yosys select -assert-count [llength $complemented] @complemented t:DFFHQN* %i
yosys chtype -set polarity_complement_flop @complemented
yosys techmap -map $work/complement_techmap.v t:polarity_complement_flop
yosys tee -q expose -evert c:*
yosys rename -hide w:* x:* %d
yosys rename $top gate

# comparison
# every output of the two netlists, cut points included, goes into one miter. Structural merging and the sat
# sweeping of abc's fraig take out the logic that the two share, and sat proves what is left.
yosys design -copy-from gold -as gold gold
regexp {\d+} [yosys tee -q -s result.string select -count gold/o:*] points
yosys miter -equiv -flatten -make_outcmp gold gate miter
yosys hierarchy -top miter
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt -fast
yosys abc -g AND -script {+strash;fraig;map}
yosys opt -fast
yosys opt_clean -purge
yosys tee -o $work/miter_stat.txt stat
yosys sat -verify -prove trigger 0 -show-outputs miter
puts "flop polarity check: $points outputs and cut points compared, [llength $complemented] flops complemented, all equivalent"
