include = "signoff/frx_gather.limits.toml"
design = "designs/frx_gather.json"

[files]
synth = "build/frx_gather/synth.v"
odb = "build/frx_gather/final.odb"
gds = "build/frx_gather/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frx_gather_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_gather_shift.sdc"]

[[macro]]
name = "ram_1r1w_128x64"
lef = "build/views/ram_1r1w_128x64.lef"
lib = { typical = "build/views/ram_1r1w_128x64.lib" }
model = ["macros/ram_1r1w_128x64/ram_1r1w_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["out_keep[0]"]
reason = "every egress beat carries at least its first byte"

[[allow]]
what = "unread_input"
names = ["egr_req_data[35]", "egr_req_data[77]", "egr_req_data[119]", "egr_req_data[161]"]
reason = "the top bit of each request's total length; the gather keeps the last byte, total less one, which fits 11 bits for datagrams of 1 to 2,048 bytes"

[[allow]]
what = "unread_input"
names = ["in_user[11]", "in_user[15]", "in_user[19]", "in_user[23]"]
reason = "the page slots' valid bits of the payload beat; the gather takes each window's page by number"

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

# payload in and egress out, from and to the top's port registers beside the gather's ends
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# lanes to and from the context partitions, whose pins face this partition's across the middle band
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
