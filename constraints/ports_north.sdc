set sync_input [get_ports sf_sync]
set config_output [get_ports sf_config_start]

# sf_config_start returns across the die to the DSP timing block, so it gets the same 550 ps as sf_sync.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 550 $sync_input
set_input_delay {*}$core_outside -min 0 $sync_input
set_output_delay {*}$core_outside -max 550 $config_output
set_output_delay {*}$core_outside -min 0 $config_output
