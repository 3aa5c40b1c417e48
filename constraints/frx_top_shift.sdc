source /opt/signoff/sdc.tcl

# scan clock
create_clock -name clk -period 10000 [get_ports clk]

# test_mode opens the divider's gate, so the forwarded port carries the scan clock itself. It is a
# generated clock here as in the functional mode, and not a data output held to the registers' mean
# arrival, which it reached 17.2 ps early at FF through the tree (top-route-3).
create_generated_clock -name axil_clk_out -source [get_ports clk] -divide_by 1 [get_ports axil_clk_out]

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
# test_mode opens the divider's clock gate, so the axi4-lite registers shift on clk
set_case_analysis 1 [get_ports test_mode]

# scan_en selects the chains and opens every other clock gate
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port, 30% of the scan cycle
set core [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input && name != clk && name != rst_n && name != s_axil_aresetn" *]
set outputs [get_ports -filter "direction == output && name != axil_clk_out" *]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs

# context partitions
# the reserved completion bits are tied low inside each partition, so its timing model has no arc for
# them, and the completion buffers that carry them would be unclocked endpoints without the constant
set reserved_bits 15
for {set bit 114} {$bit < 128} {incr bit} {
  lappend reserved_bits $bit
}
set_case_analysis 0 [get_pins [lmap bit $reserved_bits {string cat "u_context_*/cpl_data\[" $bit "\]"}]]

# gather partition
# every egress beat keeps its first byte, so that keep bit is tied high inside the partition and has no arc
set_case_analysis 1 [get_pins {u_gather/out_keep[0]}]

# resets
# both resets are asynchronous at the pins and reach only the reset synchronizers, so their wires
# are bounded to one core cycle instead of being timed against a clock
set_max_delay -ignore_clock_latency 888.89 -from [get_ports {rst_n s_axil_aresetn}]

# the synchronizers take a reset edge at any time, so it has no hold check
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
