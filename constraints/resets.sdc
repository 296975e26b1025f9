set reset_inputs [get_ports {host_rst_n core_rst_n}]

# Each reset asserts asynchronously and is released through its synchronizer, or in scan mode
# drives the registers directly. No clock edge times it, so bound the wire to one core period.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The release is synchronized inside the block, so the port itself has no hold requirement.
set_false_path -hold -from $reset_inputs
