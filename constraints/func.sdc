set constraint_dir [file dirname [info script]]

# CLOCKS
source $constraint_dir/clock_core.sdc
source $constraint_dir/clock_host.sdc

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
# The scan shift enable is low as well.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source $constraint_dir/electrical.sdc
source $constraint_dir/ports_west.sdc
source $constraint_dir/ports_east.sdc
source $constraint_dir/ports_north.sdc
source $constraint_dir/ports_status.sdc

# SCAN PORTS
# Chains 0 to 3 run in the host domain and 4 to 7 in the core domain. With scan_en low no
# scan input is live, and the scan outputs get a nominal budget on their chain's clock.
set host_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set host_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_scan_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$host_outside -max 444 $host_scan_inputs
set_input_delay {*}$host_outside -min 0 $host_scan_inputs
set_output_delay {*}$host_outside -max 444 $host_scan_outputs
set_output_delay {*}$host_outside -min 0 $host_scan_outputs
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# EXCEPTIONS
source $constraint_dir/resets.sdc
source $constraint_dir/crossings.sdc
source $constraint_dir/derate.sdc
