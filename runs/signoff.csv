name,figure,value
cgra_row,bench_cmac16_per_cycle,16
cgra_row,bench_cmac8_per_cycle,32
cgra_row,bench_cycles,1678
cgra_row,cell_area_um2,3849.38
cgra_row,core_area_um2,8164.8
cgra_row,die_area_um2,9704.45
cgra_row,excepted_endpoints,0
cgra_row,exceptions,2
cgra_row,hold_slack_ns,0.009878
cgra_row,period_ns,1.01725
cgra_row,power_mw,24.7742
cgra_row,setup_slack_ns,0.032739
cgra_row,synth_cells,24280
cgra_row,timed_endpoints,14328
cgra_row,wire_length_um,156012
