name,figure,value
isonoe_rpf,bench_core_reset_last_accept_edge_200g,3
isonoe_rpf,bench_core_reset_last_accept_edge_400g,3
isonoe_rpf,bench_core_reset_last_accept_ns_200g,2.989
isonoe_rpf,bench_core_reset_last_accept_ns_400g,2.97
isonoe_rpf,bench_fill_lines_per_kcycle,999
isonoe_rpf,bench_host_ready_after_core_reset_ns_200g,10.838
isonoe_rpf,bench_host_ready_after_core_reset_ns_400g,9.923
isonoe_rpf,bench_miss_to_get_cycles,7
isonoe_rpf,bench_retire_lines_per_kcycle,1000
isonoe_rpf,cell_area_um2,9083.4
isonoe_rpf,core_area_um2,58967.4
isonoe_rpf,die_area_um2,60036.3
isonoe_rpf,excepted_endpoints,1164
isonoe_rpf,exceptions,44
isonoe_rpf,hold_slack_ns,0.004713
isonoe_rpf,max_delays_ns,1
isonoe_rpf,period_ns,1.111
isonoe_rpf,power_mw,149.328
isonoe_rpf,setup_slack_ns,0.000221
isonoe_rpf,synth_cells,49056
isonoe_rpf,timed_endpoints,79911
isonoe_rpf,wire_length_um,857850
