create_clock -name host_clk -period 1111 [get_ports host_clk]
set_clock_uncertainty -setup 27 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# HALF-CYCLE PATHS
# The duty cycle may be anywhere from 47% to 53%, so a half cycle can be 33 ps short.
# Paths between opposite edges (the macro launch registers) carry that on top of the 27 ps.
set_clock_uncertainty -setup 60 -rise_from [get_clocks host_clk] -fall_to [get_clocks host_clk]
set_clock_uncertainty -setup 60 -fall_from [get_clocks host_clk] -rise_to [get_clocks host_clk]
