name,figure,value
orxeq,bench_align_cycles,48724
orxeq,bench_output_cycles,2046
orxeq,cell_area_um2,17048.7
orxeq,core_area_um2,40986.1
orxeq,die_area_um2,42860.3
orxeq,excepted_endpoints,16
orxeq,exceptions,7
orxeq,hold_slack_ns,-0.002145
orxeq,max_delays_ns,0.94
orxeq,period_ns,0.94118
orxeq,power_mw,76.1757
orxeq,setup_slack_ns,-0.430911
orxeq,synth_cells,127525
orxeq,timed_endpoints,48826
orxeq,wire_length_um,604865
