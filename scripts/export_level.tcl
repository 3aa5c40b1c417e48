set input_db $::env(DB)
# a built tree is timed as propagated, so its nets get parasitics too
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/scripts/open.tcl

# netlist without fill, decap and well taps, which have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# a placed level has no extraction yet, so its wires are estimated as the flow estimates them
if {[info exists ::env(SPEF_OUT)]} {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
