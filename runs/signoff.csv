name,figure,value
mce,bench_block_cycles,1458
mce,bench_warp_block_cycles,133
mce,cell_area_um2,12815.6
mce,core_area_um2,39104
mce,die_area_um2,41224.5
mce,excepted_endpoints,2596
mce,exceptions,14
mce,hold_slack_ns,0.004427
mce,max_delays_ns,1
mce,period_ns,1
mce,power_mw,137.005
mce,setup_slack_ns,0.038046
mce,synth_cells,78438
mce,timed_endpoints,62022
mce,wire_length_um,702422
