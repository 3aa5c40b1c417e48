# axil_clk declared high for half the divided period
/^create_generated_clock -name axil_clk /c\
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $divider_output
