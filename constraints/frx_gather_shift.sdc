source /opt/signoff/sdc.tcl

# scan clock
create_clock -name clk -period 10000 [get_ports clk]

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

# shift
# scan_en selects the chains and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port, 30% of the scan cycle
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
