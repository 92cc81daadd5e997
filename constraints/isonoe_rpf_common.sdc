# Isonoe-RPF constraints common to the three modes (ps, fF)
# The mode's own file creates the clocks, fixes the mode by case analysis and
# names core_clock, the source that reaches clk_core, before sourcing this one.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so their cells get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets
# Delays count from the mean clock arrival at the port registers once the
# tree is built, and from the ideal clock before that.
source /opt/signoff/sdc.tcl
set host_period [get_property [get_clocks clk_host] period]
set core_period [get_property [get_clocks $core_clock] period]
set ring_period [get_property [get_clocks clk_ring] period]
set host_reference [at_mean_arrival clk_host]
set core_reference [at_mean_arrival $core_clock]
set ring_reference [at_mean_arrival clk_ring]

# Host requests, snoops and responses
set host_inputs [get_ports {host_req_valid host_req_data[*] host_snp_valid host_snp_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_snp_ready host_rsp_valid host_rsp_tag[*] host_rsp_status[*] host_rsp_data[*]}]
set_input_delay -max [expr {0.40 * $host_period}] {*}$host_reference $host_inputs
set_input_delay -min 0 {*}$host_reference $host_inputs
set_output_delay -max [expr {0.40 * $host_period}] {*}$host_reference $host_outputs
set_output_delay -min 0 {*}$host_reference $host_outputs

# RDMA get and fill
set transport_inputs [get_ports {get_credit fill_valid fill_tag[*] fill_data[*]}]
set transport_outputs [get_ports {get_valid get_data[*] fill_ready}]
set_input_delay -max [expr {0.50 * $core_period}] {*}$core_reference $transport_inputs
set_input_delay -min 0 {*}$core_reference $transport_inputs
set_output_delay -max [expr {0.50 * $core_period}] {*}$core_reference $transport_outputs
set_output_delay -min 0 {*}$core_reference $transport_outputs

# Retire
set retire_outputs [get_ports {ret_valid ret_addr[*] ret_last ret_data[*]}]
set_input_delay -max [expr {0.45 * $core_period}] {*}$core_reference [get_ports ret_ready]
set_input_delay -min 0 {*}$core_reference [get_ports ret_ready]
set_output_delay -max [expr {0.45 * $core_period}] {*}$core_reference $retire_outputs
set_output_delay -min 0 {*}$core_reference $retire_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -max [expr {0.40 * $ring_period}] {*}$ring_reference $ring_inputs
set_input_delay -min 0 {*}$ring_reference $ring_inputs
set_output_delay -max [expr {0.40 * $ring_period}] {*}$ring_reference $ring_outputs
set_output_delay -min 0 {*}$ring_reference $ring_outputs

# Scan chains
# Chains 0 to 4 shift on the core clock, 5 and 6 on clk_host and 7 on
# clk_ring. Their ports get 40% of the period in every mode.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set host_scan [get_ports {scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set host_scan_out [get_ports {scan_out[5] scan_out[6]}]
set_input_delay -max [expr {0.40 * $core_period}] {*}$core_reference $core_scan
set_input_delay -min 0 {*}$core_reference $core_scan
set_output_delay -max [expr {0.40 * $core_period}] {*}$core_reference $core_scan_out
set_output_delay -min 0 {*}$core_reference $core_scan_out
set_input_delay -max [expr {0.40 * $host_period}] {*}$host_reference $host_scan
set_input_delay -min 0 {*}$host_reference $host_scan
set_output_delay -max [expr {0.40 * $host_period}] {*}$host_reference $host_scan_out
set_output_delay -min 0 {*}$host_reference $host_scan_out
set_input_delay -max [expr {0.40 * $ring_period}] {*}$ring_reference [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}$ring_reference [get_ports {scan_in[7]}]
set_output_delay -max [expr {0.40 * $ring_period}] {*}$ring_reference [get_ports {scan_out[7]}]
set_output_delay -min 0 {*}$ring_reference [get_ports {scan_out[7]}]

# Reset pins
# The three resets are asynchronous at the pin and enter through their own
# three-stage synchronizer. Each pin gets its domain's clock, so that the
# path into the first stage has a start, and the bound below replaces the
# setup check on it.
set_input_delay 0 {*}$core_reference [get_ports rst_core_n]
set_input_delay 0 {*}$host_reference [get_ports rst_host_n]
set_input_delay 0 {*}$ring_reference [get_ports rst_ring_n]
# Asynchronous pin, bounded into the core reset synchronizers of both domains.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {core_reset_sync.*}]
# Asynchronous pin: no hold relation to clk_core.
set_false_path -hold -from [get_ports rst_core_n]
# Asynchronous pin, bounded into the host reset synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_host_n] -to [get_cells {host_reset_sync.*}]
# Asynchronous pin: no hold relation to clk_host.
set_false_path -hold -from [get_ports rst_host_n]
# Asynchronous pin, bounded into the ring reset synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_cells {ring_reset_sync.*}]
# Asynchronous pin: no hold relation to clk_ring.
set_false_path -hold -from [get_ports rst_ring_n]

# Clock domain crossings
# Each crossing ends in a synchronizer, in a FIFO entry that is read only
# after its Gray pointer has passed a synchronizer, or in a ring bridge
# register that the handshake holds still. The clocks have no phase relation,
# so every crossing is bounded at 1 ns without clock latency and has no hold
# check.

# Host to core
set host_to_core_sync [get_cells {host_reset_seen.* host_if.host_reset_sync.* host_if.request_fifo.write_pointer_sync.* host_if.snoop_fifo.write_pointer_sync.* host_if.response_fifo.release_pointer_sync.* core_reset_sync.acknowledge_sync.*}]
# Synchronizer first stages in the core: Gray pointers, the host reset and the
# host side's acknowledge of the core reset.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_host] -to $host_to_core_sync
# Unrelated clocks: no hold check into those synchronizers.
set_false_path -hold -from [get_clocks clk_host] -to $host_to_core_sync
set host_entries [get_cells {host_if.request_fifo.entry* host_if.snoop_fifo.entry*}]
# Request and snoop entries, read only after their Gray write pointer has been synchronized.
set_max_delay 1000 -ignore_clock_latency -from $host_entries -to [get_clocks $core_clock]
# Unrelated clocks: no hold check from the entries.
set_false_path -hold -from $host_entries -to [get_clocks $core_clock]

# Core to host
set core_to_host_sync [get_cells {host_if.core_reset_sync.* host_if.flush_busy_sync.* host_if.request_fifo.read_pointer_sync.* host_if.snoop_fifo.read_pointer_sync.* host_if.response_fifo.write_pointer_sync.*}]
# Synchronizer first stages on the host side: Gray pointers, core reset and flush state.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clock] -to $core_to_host_sync
# Unrelated clocks: no hold check into those synchronizers.
set_false_path -hold -from [get_clocks $core_clock] -to $core_to_host_sync
set response_headers [get_cells {host_if.response_fifo.header*}]
# Response tags and status, read only after the Gray write pointer has been synchronized.
set_max_delay 1000 -ignore_clock_latency -from $response_headers -to [get_clocks clk_host]
# Unrelated clocks: no hold check from the headers.
set_false_path -hold -from $response_headers -to [get_clocks clk_host]

# Ring and core
set ring_to_core_sync [get_cells {ring_reset_seen.* ring_node.request_sync.*}]
# Synchronizer first stages in the core: the bridge request and the ring reset.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core_sync
# Unrelated clocks: no hold check into those synchronizers.
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core_sync
set bridge_command [get_cells {ring_node.bridge_write* ring_node.bridge_address* ring_node.bridge_data*}]
# Bridge command, held by the ring side from before the request until the acknowledge.
set_max_delay 1000 -ignore_clock_latency -from $bridge_command -to [get_clocks $core_clock]
# Unrelated clocks: no hold check from the bridge command.
set_false_path -hold -from $bridge_command -to [get_clocks $core_clock]
set bridge_state_sync [get_cells {ring_node.bridge_state_sync.*}]
# Synchronizer first stage on the ring side: the bridge state.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clock] -to $bridge_state_sync
# Unrelated clocks: no hold check into that synchronizer.
set_false_path -hold -from [get_clocks $core_clock] -to $bridge_state_sync
set bridge_result [get_cells {ring_node.core_value*}]
# Read result, held by the core side from the acknowledge until the request drops.
set_max_delay 1000 -ignore_clock_latency -from $bridge_result -to [get_clocks clk_ring]
# Unrelated clocks: no hold check from the read result.
set_false_path -hold -from $bridge_result -to [get_clocks clk_ring]

# Clock mux
set mux_status_sync [get_cells {fast_on_seen.* slow_on_seen.*}]
# The mux enables, synchronized into the core for the mode status.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {clock_mux/fast_on* clock_mux/slow_on*}] -to $mux_status_sync
# Unrelated clocks: no hold check into those synchronizers.
set_false_path -hold -from [get_cells {clock_mux/fast_on* clock_mux/slow_on*}] -to $mux_status_sync
# Each side's enable enters the other side's first flop, which synchronizes it.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {clock_mux/fast_on*}] -to [get_cells {clock_mux/slow_meta*}]
# clk_fast and clk_slow are unrelated: no hold check into the slow side.
set_false_path -hold -from [get_cells {clock_mux/fast_on*}] -to [get_cells {clock_mux/slow_meta*}]
# Likewise the slow side's enable into the fast side's first flop.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {clock_mux/slow_on*}] -to [get_cells {clock_mux/fast_meta*}]
# Unrelated clocks: no hold check into the fast side.
set_false_path -hold -from [get_cells {clock_mux/slow_on*}] -to [get_cells {clock_mux/fast_meta*}]

# The live select is a clk_core register. Where a mux side runs on another
# clock than the one that reaches clk_core, its first flop synchronizes the
# select, and that crossing is bounded. The side on the same clock samples
# the select on its rising edge and is timed as it is, over a full cycle.
foreach {side clock} {fast clk_fast slow clk_slow} {
    if {$clock eq $core_clock} continue
    # The select into the first flop of a side on another clock.
    set_max_delay 1000 -ignore_clock_latency -from [get_cells {mode_ctrl.select_slow*}] -to [get_cells "clock_mux/${side}_meta*"]
    # Unrelated clocks: no hold check into that flop.
    set_false_path -hold -from [get_cells {mode_ctrl.select_slow*}] -to [get_cells "clock_mux/${side}_meta*"]
}
