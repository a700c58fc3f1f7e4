name,figure,value
orxeq,bench_align_cycles,48575
orxeq,bench_output_cycles,2046
orxeq,cell_area_um2,17312.7
orxeq,core_area_um2,41262.6
orxeq,die_area_um2,43147.5
orxeq,die_aspect,2
orxeq,excepted_endpoints,16
orxeq,exceptions,7
orxeq,hold_slack_ns,0.002548
orxeq,max_delays_ns,0.94
orxeq,period_ns,0.94118
orxeq,power_mw,77.1549
orxeq,setup_slack_ns,0.003079
orxeq,synth_cells,128766
orxeq,timed_endpoints,49760
orxeq,wire_length_um,611444
