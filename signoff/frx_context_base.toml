design = "designs/frx_context.json"

[files]
synth = "build/frx_context/synth.v"
odb = "build/frx_context/final.odb"
gds = "build/frx_context/final.gds"
