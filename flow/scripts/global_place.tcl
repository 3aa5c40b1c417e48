set input_db $::env(LEVEL_DIR)/2_4_pdn.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

global_placement -timing_driven -routability_driven -density $place_density

# chains by location, once the flops have their places
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# eco provision: free sites kept beside each merge stage
set block [ord::get_db_block]
foreach stage $eco_merge_stages {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $stage [$inst getName]]} {
      set location [$inst getLocation]
      set sum_x [expr {$sum_x + [ord::dbu_to_microns [lindex $location 0]]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns [lindex $location 1]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches the merge stage $stage"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign $eco_reserve width height
  set region [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  puts [format "eco reserve for %s (%d cells) at %.1f %.1f" $stage $count $x $y]
  create_blockage -region $region
}

estimate_parasitics -placement
if {[info exists place_buffer_ports] && $place_buffer_ports} {
  buffer_ports
}
repair_design
if {$place_repair_timing} {
  repair_timing -setup -skip_last_gasp
}
# buffers from repair join the supplies
global_connect

report_design_area
report_worst_slack -max
report_tns

write_db $::env(LEVEL_DIR)/3_1_global_place.odb
