source /opt/signoff/sdc.tcl

create_clock -name clk -period 888.89 [get_ports clk]

# a figure of the sign-off procedures, which the hand-off cannot carry as a reference pin
set_input_delay -clock clk -max [mean_clock_arrival clk] [get_ports rst_n]
