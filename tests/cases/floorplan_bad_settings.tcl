source flow/frx_context/floorplan.tcl
set utilization 0.60
set max_routing_layer M6
