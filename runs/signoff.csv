name,figure,value
isonoe_rpf,bench_fill_lines_per_kcycle,999
isonoe_rpf,bench_miss_to_get_cycles,7
isonoe_rpf,bench_retire_lines_per_kcycle,1000
isonoe_rpf,cell_area_um2,9203.01
isonoe_rpf,core_area_um2,59053.8
isonoe_rpf,die_area_um2,60123.5
isonoe_rpf,excepted_endpoints,1152
isonoe_rpf,exceptions,44
isonoe_rpf,hold_slack_ns,0.008771
isonoe_rpf,max_delays_ns,1
isonoe_rpf,period_ns,1.111
isonoe_rpf,power_mw,149.712
isonoe_rpf,setup_slack_ns,0.014553
isonoe_rpf,synth_cells,49551
isonoe_rpf,timed_endpoints,79875
isonoe_rpf,wire_length_um,844442
