source flow/settings.tcl

# Core sized for 60% instead of 52%
set core_utilization 0.60
