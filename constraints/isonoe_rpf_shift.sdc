# Isonoe-RPF constraints, scan shift mode (ps, fF)

# Clocks
# In shift the host and ring domains run at 100 MHz, and scan_clk drives the
# core through the test input of the mux.
create_clock -name clk_fast -period 1111 [get_ports clk_fast]
create_clock -name clk_slow -period 1667 [get_ports clk_slow]
create_clock -name clk_host -period 10000 [get_ports clk_host]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks clk_fast]
set_clock_uncertainty -setup 50 [get_clocks clk_slow]
set_clock_uncertainty -setup 300 [get_clocks clk_host]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode: the mux gates both PLL clocks off and passes scan_clk alone.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds both enable gates of the mux at a constant, but the clock
# network behind check_setup ignores constants, so the fast gate is cut.
set_disable_timing [get_cells clock_mux/clk_fast_gate]
# Likewise the slow gate, so scan_clk alone reaches clk_core.
set_disable_timing [get_cells clock_mux/clk_slow_gate]

set core_clock scan_clk
source constraints/isonoe_rpf_common.sdc
