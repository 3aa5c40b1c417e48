include = ["signoff/frx_context.limits.toml", "signoff/frx_context_$variant.toml"]

# the base revision, or -D variant=eco for its functional ECO; each has its design and files in its own file.
# The ECO revision is judged on its final database, or on another stage's with -D eco_stage=
[vars]
variant = "base"
eco_stage = "final"

[[mode]]
name = "func"
sdc = ["constraints/frx_context_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_context_shift.sdc"]

[[macro]]
name = "ram_1r1w_128x64"
lef = "build/views/ram_1r1w_128x64.lef"
lib = { typical = "build/views/ram_1r1w_128x64.lib" }
model = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["cpl_data[15]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"]
reason = "reserved fields of the completion record, which the record format sets to zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the RTL only declares the chain ports"

# reset, registered at the top beside the partition and fanned out to every register here
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.222]

# test enable and chains, which the top does not register
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# lanes to and from the gather, whose pins face this partition's across the middle band
[[timing.port]]
name = ["egr_req_*", "egr_done_*", "landed_*", "page_clear*", "page_drained*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# partition boundary, registered on both sides
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
