# Isonoe-RPF targets, from the requirements. Modes: 400g (main), 200g, shift.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk_fast"]
modes = ["400g", "200g", "shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk_slow"]
modes = ["400g", "200g", "shift"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_host"]
modes = ["400g", "200g"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_host"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk_ring"]
modes = ["400g", "200g", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets as a share of each mode's period
[[timing.port]]
name = ["host_*"]
modes = ["400g", "200g", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["get_*", "fill_*"]
modes = ["400g", "200g", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ret_*"]
modes = ["400g", "200g", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_*"]
modes = ["400g", "200g", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput and the miss path, from the bench's workload run
[[goal]]
figure = "bench_fill_lines_per_kcycle"
min = 995

[[goal]]
figure = "bench_retire_lines_per_kcycle"
min = 995

[[goal]]
figure = "bench_miss_to_get_cycles"
max = 7

# Outline at RTL freeze: the frozen netlist's cells and macros at 53%
# starting utilization, 1.4:1 (207.144 x 290.25 um die).
[[goal]]
figure = "die_area_um2"
max = 60124
