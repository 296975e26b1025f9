create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# HALF-CYCLE PATHS
# The duty cycle may be anywhere from 47% to 53%, so a half cycle can be 30 ps short.
# Paths between opposite edges (the macro launch registers) carry that on top of the 30 ps.
set_clock_uncertainty -setup 60 -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]
set_clock_uncertainty -setup 60 -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
