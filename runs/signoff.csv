name,figure,value
ps_framer,bench_tx_symbols_per_cycle,16
ps_framer,cell_area_um2,7102.11
ps_framer,core_area_um2,17678.8
ps_framer,die_area_um2,19133.5
ps_framer,excepted_endpoints,992
ps_framer,exceptions,12
ps_framer,hold_slack_ns,0.007281
ps_framer,max_delays_ns,11
ps_framer,period_ns,1
ps_framer,power_mw,119.43
ps_framer,setup_slack_ns,0.080463
ps_framer,synth_cells,49781
ps_framer,timed_endpoints,35480
ps_framer,wire_length_um,462038
