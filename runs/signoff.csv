name,figure,value
cgra_row,bench_cmac16_per_cycle,16
cgra_row,bench_cmac8_per_cycle,32
cgra_row,bench_cycles,1678
cgra_row,cell_area_um2,3830.73
cgra_row,core_area_um2,8164.8
cgra_row,die_area_um2,9704.45
cgra_row,excepted_endpoints,0
cgra_row,exceptions,2
cgra_row,hold_slack_ns,0.007564
cgra_row,period_ns,1.01725
cgra_row,power_mw,20.132
cgra_row,setup_slack_ns,0.028217
cgra_row,synth_cells,24125
cgra_row,timed_endpoints,14342
cgra_row,wire_length_um,159580
cgra_top,bench_cmac16_per_cycle,16
cgra_top,bench_cmac8_per_cycle,32
cgra_top,bench_cycles,1678
cgra_top,cell_area_um2,5654.14
cgra_top,core_area_um2,16531.3
cgra_top,die_area_um2,93720.3
cgra_top,excepted_endpoints,16
cgra_top,exceptions,10
cgra_top,hold_slack_ns,0.002981
cgra_top,max_delays_ns,3.05175
cgra_top,period_ns,1.01725
cgra_top,power_mw,170.015
cgra_top,setup_slack_ns,0.036167
cgra_top,spine_power_mw,8.41494
cgra_top,synth_cells,23138
cgra_top,timed_endpoints,44862
cgra_top,wire_length_um,325274
