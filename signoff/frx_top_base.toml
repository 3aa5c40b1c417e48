design = "designs/frx_top.json"

[files]
synth = "build/frx_top/synth.v"
odb = "build/frx_top/final.odb"
gds = "build/frx_top/final.gds"

[[macro]]
name = "frx_context"
lef = "build/frx_context/$context_views/frx_context.lef"
gds = "build/frx_context/final.gds"
lib = { slow = "build/frx_context/$context_views/frx_context_slow.lib", typical = "build/frx_context/$context_views/frx_context_typical.lib", fast = "build/frx_context/$context_views/frx_context_fast.lib" }
