source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 888.89 [get_ports clk]

# clock gate of the divider, the one gate between clk and the forwarded port
set divider_gate [get_cells -filter "ref_name =~ ICG*" [get_fanin -to [get_ports axil_clk_out] -flat -only_cells]]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]

# axil_clk is created on the output of the divider's clock gate, not on its phase register, because
# the tree builder stops on a generated clock at a register output
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} $divider_output

# axil_clk forwarded to the master, so the port carries a generated clock of its own
create_generated_clock -name axil_clk_out -source $divider_output -divide_by 1 [get_ports axil_clk_out]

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

# west edge: descriptors, payload and pulls
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 355 [get_ports -filter "direction == input" {desc_* pay_* pull_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {desc_* pay_* pull_*}]
set_output_delay {*}$core -max 355 [get_ports -filter "direction == output" {desc_* pay_* pull_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {desc_* pay_* pull_*}]

# east edge: egress and completions
set_input_delay {*}$core -max 445 [get_ports -filter "direction == input" {egr_* cpl_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {egr_* cpl_*}]
set_output_delay {*}$core -max 445 [get_ports -filter "direction == output" {egr_* cpl_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {egr_* cpl_*}]

# south edge: axi4-lite against axil_clk
set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$axil -max 890 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 890 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# test controls and chains, at 30% of the cycle as in shift
# scan_en and test_mode are held low in functional operation and high in shift, so here they are constants
# rather than a die-wide net timed in one core cycle
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 267 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 267 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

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
