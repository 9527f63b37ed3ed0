name,figure,value
rupa,bench_cycles,269399
rupa,bench_lanes,2
rupa,bench_symbol_cycles,12384
rupa,cell_area_um2,15458.5
rupa,core_area_um2,89484.3
rupa,die_area_um2,90782.8
rupa,excepted_endpoints,0
rupa,exceptions,1
rupa,hold_slack_ns,0.008045
rupa,period_ns,0.8333
rupa,power_mw,92.1949
rupa,setup_slack_ns,0.02411
rupa,symbol_cycles_over_butterfly_work,84
rupa,synth_cells,100957
rupa,timed_endpoints,85518
rupa,wire_length_um,812386
