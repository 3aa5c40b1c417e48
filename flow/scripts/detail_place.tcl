set input_db $::env(LEVEL_DIR)/3_1_global_place.odb
source $::env(FLOW_DIR)/scripts/open.tcl

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

write_db $::env(LEVEL_DIR)/3_place.odb

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/place_reports.tcl
