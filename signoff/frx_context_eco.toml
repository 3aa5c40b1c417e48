# the ECO revision: the reclaim of an old occupant, made by the functional ECO stage on the routed
# base database, and proved against its own resynthesized netlist and patched RTL
name = "frx_context-eco"
design = "designs/frx_context_eco.json"

[files]
synth = "build/frx_context_eco/synth.v"
odb = "build/frx_context_eco/$eco_stage.odb"
gds = "build/frx_context_eco/final.gds"

[frozen]
start = "build/frx_context/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = []
reason = "the ECO revision's new flops join existing clock leaf nets, so those leaves gain sinks; no clock buffer is added or moved"

# cells added and moved against the base database, within the specification's 150
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 150

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
