source constraints/flow.sdc

# Shift enable held high, as a sign-off mode holds it. OpenSTA then passes no rising edge
# through any clock gate, so the gated registers lose their shift paths.
set_case_analysis 1 [get_ports scan_en]
