set input_db $::env(LEVEL_DIR)/5_1_grt.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set route_options {}
if {[info exists detail_route_iterations]} {
  set route_options [list -droute_end_iter $detail_route_iterations]
}
detailed_route -output_drc $::env(LEVEL_DIR)/reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$route_options
set drc_count [drt::detailed_route_num_drvs]

if {![info exists antenna_check] || $antenna_check} {
  check_antennas -report_file $::env(LEVEL_DIR)/reports/5_2_antennas.rpt
}
write_db $::env(LEVEL_DIR)/5_2_route.odb

# timing on extracted wires; the database is written first because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_2_route.spef
foreach spef_corner {slow fast} {
  read_spef -corner $spef_corner $::env(LEVEL_DIR)/5_2_route.spef
}
set stage 5_2_route
source $::env(FLOW_DIR)/scripts/route_reports.tcl
