name,figure,value
mce,bench_block_cycles,1458
mce,bench_warp_block_cycles,133
mce,cell_area_um2,12838.3
mce,core_area_um2,39104
mce,die_area_um2,41224.5
mce,excepted_endpoints,2622
mce,exceptions,16
mce,hold_slack_ns,0.005008
mce,max_delays_ns,11
mce,period_ns,1
mce,power_mw,137.772
mce,setup_slack_ns,0.027005
mce,synth_cells,78028
mce,timed_endpoints,62022
mce,wire_length_um,713441
