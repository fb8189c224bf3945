name,figure,value
l15i_bank,bench_cycles,16679
l15i_bank,bench_hit_latency_max,8
l15i_bank,bench_hits_per_cycle,4
l15i_bank,bench_lane_cycles_per_line,8.799
l15i_bank,cell_area_um2,2413.15
l15i_bank,core_area_um2,8848.28
l15i_bank,die_area_um2,9259.67
l15i_bank,excepted_endpoints,0
l15i_bank,exceptions,4
l15i_bank,hold_slack_ns,0.008149
l15i_bank,period_ns,1.111
l15i_bank,power_mw,15.8812
l15i_bank,setup_slack_ns,0.006448
l15i_bank,synth_cells,11469
l15i_bank,timed_endpoints,16710
l15i_bank,wire_length_um,112598
l15i_decomp,bench_cycles,5067
l15i_decomp,bench_lane_cycles_per_line,8
l15i_decomp,cell_area_um2,7843.12
l15i_decomp,core_area_um2,18815.5
l15i_decomp,die_area_um2,19640.4
l15i_decomp,excepted_endpoints,0
l15i_decomp,exceptions,4
l15i_decomp,hold_slack_ns,0.006112
l15i_decomp,period_ns,1.111
l15i_decomp,power_mw,40.297
l15i_decomp,setup_slack_ns,0.024529
l15i_decomp,synth_cells,39201
l15i_decomp,timed_endpoints,49420
l15i_decomp,wire_length_um,450677
l15i_top,bench_cycles,16679
l15i_top,bench_hit_latency_max,8
l15i_top,bench_hits_per_cycle,4
l15i_top,bench_lane_cycles_per_line,8.799
l15i_top,cell_area_um2,5490.92
l15i_top,core_area_um2,95477.4
l15i_top,die_area_um2,96988.4
l15i_top,excepted_endpoints,442
l15i_top,exceptions,17
l15i_top,hold_slack_ns,0.003307
l15i_top,max_delays_ns,3.611
l15i_top,period_ns,1.111
l15i_top,power_mw,123.007
l15i_top,setup_slack_ns,0.022668
l15i_top,synth_cells,32234
l15i_top,timed_endpoints,26659
l15i_top,wire_length_um,766987
