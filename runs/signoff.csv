name,figure,value
isonoe_rpf,bench_core_reset_last_accept_edge_200g,3
isonoe_rpf,bench_core_reset_last_accept_edge_400g,3
isonoe_rpf,bench_core_reset_last_accept_ns_200g,2.974
isonoe_rpf,bench_core_reset_last_accept_ns_400g,2.992
isonoe_rpf,bench_core_reset_last_fill_ns_200g,7.895
isonoe_rpf,bench_core_reset_last_fill_ns_400g,6.143
isonoe_rpf,bench_core_reset_last_get_ns_200g,7.895
isonoe_rpf,bench_core_reset_last_get_ns_400g,6.143
isonoe_rpf,bench_core_reset_last_retire_ns_200g,7.895
isonoe_rpf,bench_core_reset_last_retire_ns_400g,5.904
isonoe_rpf,bench_fill_lines_per_kcycle,999
isonoe_rpf,bench_fill_ready_after_core_reset_ns_200g,9.196
isonoe_rpf,bench_fill_ready_after_core_reset_ns_400g,7.331
isonoe_rpf,bench_host_ready_after_core_reset_ns_200g,10.983
isonoe_rpf,bench_host_ready_after_core_reset_ns_400g,9.924
isonoe_rpf,bench_miss_to_get_cycles,7
isonoe_rpf,bench_retire_lines_per_kcycle,1000
isonoe_rpf,bench_ring_reset_last_edge_words,16
isonoe_rpf,cell_area_um2,9150.29
isonoe_rpf,core_area_um2,59053.8
isonoe_rpf,die_area_um2,60123.5
isonoe_rpf,excepted_endpoints,1164
isonoe_rpf,exceptions,44
isonoe_rpf,hold_slack_ns,0.007354
isonoe_rpf,max_delays_ns,1
isonoe_rpf,period_ns,1.111
isonoe_rpf,power_mw,149.774
isonoe_rpf,setup_slack_ns,0.017524
isonoe_rpf,synth_cells,49745
isonoe_rpf,timed_endpoints,79911
isonoe_rpf,wire_length_um,858586
