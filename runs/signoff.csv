name,figure,value
l15i_bank,bench_cycles,13682
l15i_bank,bench_hit_latency_max,5
l15i_bank,bench_hits_per_cycle,4
l15i_bank,bench_lane_cycles_per_line,9.584
l15i_bank,cell_area_um2,1928.51
l15i_bank,core_area_um2,8147.04
l15i_bank,die_area_um2,8541.63
l15i_bank,excepted_endpoints,0
l15i_bank,exceptions,4
l15i_bank,hold_slack_ns,0.006452
l15i_bank,period_ns,1.111
l15i_bank,power_mw,15.1392
l15i_bank,setup_slack_ns,0.013134
l15i_bank,synth_cells,8918
l15i_bank,timed_endpoints,12332
l15i_bank,wire_length_um,82962.9
