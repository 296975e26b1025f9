source flow/load.tcl
read_db $out_dir/4_scan.odb
read_constraints constraints/flow.sdc
setup_timing

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# CHECKS AND REPORTS
check_constraints
report_stage 5_1_global_place

write_db $out_dir/5_1_global_place.odb
