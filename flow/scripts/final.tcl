set input_db $::env(LEVEL_DIR)/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_3_eco"}].odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# fill every free site; decap cells are left out because they can break spacing to routed wires
set fill_cells {}
set tap_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  lappend tap_cells TAPCELL_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cells] $::env(LEVEL_DIR)/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef

# both corners timed on the written parasitics
foreach spef_corner {slow fast} {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/final.spef
}
set stage 6_final
source $::env(FLOW_DIR)/scripts/route_reports.tcl
