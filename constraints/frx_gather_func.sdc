source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 888.89 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only, so its own delays take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */ram_1r1w_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */ram_1r1w_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# partition boundary, registered on both sides
# 888.89 ps = 222 inside the sender + 444 on the top's wires + 222 inside the receiver
set core [at_mean_arrival clk]
set boundary 667
# the lanes to and from the context partitions cross the middle band straight, since each partition's
# pins lie over its span of this edge: 888.89 ps = 334 inside the sender + 221 on the top's wires + 334
# inside the receiver
set lane 555
# the payload and egress port registers stand in the bands beside the gather's ends, so the top needs
# only a short wire there and the gather keeps half the cycle for its hold buffers and first stage
set ends 445

# payload beats from the west band
set_input_delay {*}$core -max $ends [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# egress beats to the east band and their credits
set_output_delay {*}$core -max $ends [get_ports {out_valid out_last out_data* out_keep* out_user*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_last out_data* out_keep* out_user*}]
set_input_delay {*}$core -max $ends [get_ports out_credit]
set_input_delay {*}$core -min 0 [get_ports out_credit]

# egress requests and notices to the context partitions
set_input_delay {*}$core -max $lane [get_ports egr_req_*]
set_input_delay {*}$core -min 0 [get_ports egr_req_*]
set_output_delay {*}$core -max $lane [get_ports egr_done_*]
set_output_delay {*}$core -min 0 [get_ports egr_done_*]

# landed payload and pages
set_output_delay {*}$core -max $lane [get_ports landed_*]
set_output_delay {*}$core -min 0 [get_ports landed_*]
set_input_delay {*}$core -max $lane [get_ports {page_clear* page_drained*}]
set_input_delay {*}$core -min 0 [get_ports {page_clear* page_drained*}]

# reset, registered at the top beside the partition but fanned out to every register here
# 888.89 ps = 222 for the top's register and wire + 667 for the tree inside
set_input_delay {*}$core -max 222 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# test enable and chains, not registered at the top
# scan_en is held low in functional operation and high in shift, so here it is a constant
set_case_analysis 0 [get_ports scan_en]
# 888.89 ps = 267 outside the top + 178 on the top's wires + 444 inside
set_input_delay {*}$core -max 445 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 445 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
