# picture of a routed level from its final database
set input_db $::env(LEVEL_DIR)/final.odb
set skip_sdc 1
source $::env(FLOW_DIR)/scripts/open.tcl
set ::picture_name routed
gui::show "source $::env(FLOW_DIR)/scripts/picture.tcl" false
