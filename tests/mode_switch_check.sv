// Event log of the mode-switch run: clk_core edges and every line and host transfer
module mode_switch_check;

  isonoe_rpf_tb bench ();

  `include "mode_switch_log.svh"

  // Mux output, and the select that drives it
  always @(bench.dut.clk_core) $display("MS clock %0d %b", femtoseconds(), bench.dut.clk_core);
  always @(bench.dut.select_slow) $display("MS select %0d %b", femtoseconds(), bench.dut.select_slow);

  // Reset pins
  always @(bench.rst_core_n) $display("MS reset %0d core %b", femtoseconds(), bench.rst_core_n);
  always @(bench.rst_host_n) $display("MS reset %0d host %b", femtoseconds(), bench.rst_host_n);
  always @(bench.rst_ring_n) $display("MS reset %0d ring %b", femtoseconds(), bench.rst_ring_n);

  // Core ports, as the core samples them
  always @(posedge bench.dut.clk_core) begin
    if (bench.get_valid)
      $display("MS get %0d %h %b %h", femtoseconds(), bench.get_data[127:113], bench.get_data[112],
               bench.get_data[84:45]);
    if (bench.fill_valid && bench.fill_ready)
      $display("MS fill %0d %h %h", femtoseconds(), bench.fill_tag, fold(bench.fill_data));
    if (bench.ret_valid && bench.ret_ready)
      $display("MS retire %0d %h %b %h", femtoseconds(), bench.ret_addr, bench.ret_last, fold(bench.ret_data));
  end

  // Host ports
  always @(posedge bench.clk_host) begin
    if (bench.host_req_valid && bench.host_req_ready)
      $display("MS request %0d %h %0d %h", femtoseconds(), bench.host_req_data[93:79], bench.host_req_data[95:94],
               bench.host_req_data[78:27]);
    if (bench.host_snp_valid && bench.host_snp_ready)
      $display("MS snoop %0d %h %h", femtoseconds(), bench.host_snp_data[66:52], bench.host_snp_data[51:0]);
    if (bench.host_rsp_valid && bench.host_rsp_ready)
      $display("MS response %0d %h %0d %h", femtoseconds(), bench.host_rsp_tag, bench.host_rsp_status,
               fold(bench.host_rsp_data));
  end

endmodule
