# the top on the context's ECO revision. The context keeps its pins and outline, so the top's placement and
# routing stay as signed off; only its stream takes the ECO revision's context, and its timing the ECO
# revision's views.
name = "frx_top-eco"
design = "designs/frx_top_eco.json"

[files]
synth = "build/frx_top/synth.v"
odb = "build/frx_top/final.odb"
gds = "build/frx_top_eco/final.gds"

[[macro]]
name = "frx_context"
lef = "build/frx_context_eco/views/frx_context.lef"
gds = "build/frx_context_eco/final.gds"
lib = { slow = "build/frx_context_eco/views/frx_context_slow.lib", typical = "build/frx_context_eco/views/frx_context_typical.lib", fast = "build/frx_context_eco/views/frx_context_fast.lib" }
report = "build/signoff/frx_context-eco/report.json"

[frozen]
start = "build/frx_top/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top's own database is the base revision's; the ECO is inside the context partition"

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 150
