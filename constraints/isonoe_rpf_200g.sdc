# Isonoe-RPF constraints, 200G mode (ps, fF)

# Clocks
create_clock -name clk_fast -period 1111 [get_ports clk_fast]
create_clock -name clk_slow -period 1667 [get_ports clk_slow]
create_clock -name clk_host -period 1000 [get_ports clk_host]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 33 [get_clocks clk_fast]
set_clock_uncertainty -setup 50 [get_clocks clk_slow]
set_clock_uncertainty -setup 30 [get_clocks clk_host]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional operation: the mux does not pass scan_clk.
set_case_analysis 0 [get_ports test_mode]
# Capture, not shift: the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The mux holds its choice in its two enable flops, so the mode is fixed on
# their outputs. The kit's falling-edge flop has only QN: high means off, so
# the fast side is off here.
set_case_analysis 1 [get_pins -of_objects [get_cells {clock_mux/fast_on*}] -filter "direction == output"]
# QN low: the slow side is on, so clk_slow alone reaches clk_core.
set_case_analysis 0 [get_pins -of_objects [get_cells {clock_mux/slow_on*}] -filter "direction == output"]
# The fast side's gate has a constant output here, but the clock network
# behind check_setup ignores constants, so the gate is cut as well.
set_disable_timing [get_cells clock_mux/clk_fast_gate]

set core_clock clk_slow
source constraints/isonoe_rpf_common.sdc
