include = "signoff/frx_top.limits.toml"
design = "designs/frx_top.json"

# partition views: routed for sign-off; the early check on the synthesized top gives -D views=. for the placed ones
[vars]
views = "views"

[files]
synth = "build/frx_top/synth.v"
odb = "build/frx_top/final.odb"
gds = "build/frx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_top_shift.sdc"]

[[macro]]
name = "ram_1r1w_128x64"
lef = "build/views/ram_1r1w_128x64.lef"
lib = { typical = "build/views/ram_1r1w_128x64.lib" }
model = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.sv"]

[[macro]]
name = "frx_context"
lef = "build/frx_context/$views/frx_context.lef"
gds = "build/frx_context/final.gds"
lib = { slow = "build/frx_context/$views/frx_context_slow.lib", typical = "build/frx_context/$views/frx_context_typical.lib", fast = "build/frx_context/$views/frx_context_fast.lib" }

[[macro]]
name = "frx_gather"
lef = "build/frx_gather/$views/frx_gather.lef"
gds = "build/frx_gather/final.gds"
lib = { slow = "build/frx_gather/$views/frx_gather_slow.lib", typical = "build/frx_gather/$views/frx_gather_typical.lib", fast = "build/frx_gather/$views/frx_gather_fast.lib" }

# test controls and chains in functional mode, at 30% of the cycle as in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the RTL only declares the chain ports"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins, and each enters its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "the tester holds both resets deasserted while shifting, and the scan muxes join the synchronizer outputs to the chains"
