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
# the lanes to and from the gather cross the middle band straight, since the gather's pins lie under this
# partition's: 888.89 ps = 334 inside the sender + 221 on the top's wires + 334 inside the receiver
set lane 555

# crossbar requests and credits
set_input_delay {*}$core -max $boundary [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_data*}]
set_output_delay {*}$core -max $boundary [get_ports req_credit*]
set_output_delay {*}$core -min 0 [get_ports req_credit*]

# pull returns
set_output_delay {*}$core -max $boundary [get_ports pull_ret_*]
set_output_delay {*}$core -min 0 [get_ports pull_ret_*]

# completions
set_output_delay {*}$core -max $boundary [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$core -max $boundary [get_ports cpl_credit]
set_input_delay {*}$core -min 0 [get_ports cpl_credit]

# egress requests and notices from the gather
set_output_delay {*}$core -max $lane [get_ports egr_req_*]
set_output_delay {*}$core -min 0 [get_ports egr_req_*]
set_input_delay {*}$core -max $lane [get_ports egr_done_*]
set_input_delay {*}$core -min 0 [get_ports egr_done_*]

# landed payload and pages
set_input_delay {*}$core -max $lane [get_ports landed_*]
set_input_delay {*}$core -min 0 [get_ports landed_*]
set_output_delay {*}$core -max $lane [get_ports {page_clear* page_drained*}]
set_output_delay {*}$core -min 0 [get_ports {page_clear* page_drained*}]
set_output_delay {*}$core -max $boundary [get_ports pages_used*]
set_output_delay {*}$core -min 0 [get_ports pages_used*]

# timeout and time base
set_input_delay {*}$core -max $boundary [get_ports {cfg_timeout* time_tick}]
set_input_delay {*}$core -min 0 [get_ports {cfg_timeout* time_tick}]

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
