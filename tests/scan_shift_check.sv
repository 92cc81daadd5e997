// Scan shift testbench of the isonoe_rpf netlist (Icarus)
`timescale 1ns / 1ps

module scan_shift_check;

  localparam realtime SHIFT_NS = 10.0;

  logic       scan_clk = 1'b0;
  logic       clk_host = 1'b0;
  logic       clk_ring = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Shift mode, with the functional clocks of the core held low
  isonoe_rpf dut (
    .clk_fast(1'b0), .clk_slow(1'b0), .clk_host(clk_host), .clk_ring(clk_ring), .scan_clk(scan_clk),
    .rst_core_n(1'b1), .rst_host_n(1'b1), .rst_ring_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .host_req_valid(1'b0), .host_req_ready(), .host_req_data(96'h0),
    .host_snp_valid(1'b0), .host_snp_ready(), .host_snp_data(67'h0),
    .host_rsp_valid(), .host_rsp_ready(1'b1), .host_rsp_tag(), .host_rsp_status(), .host_rsp_data(),
    .get_valid(), .get_data(), .get_credit(1'b0),
    .fill_valid(1'b0), .fill_ready(), .fill_tag(15'h0), .fill_data(512'h0),
    .ret_valid(), .ret_ready(1'b1), .ret_addr(), .ret_last(), .ret_data(),
    .ring_in_valid(1'b0), .ring_in_data(16'h0), .ring_out_valid(), .ring_out_data()
  );

  // One domain shifts at a time, its clock alone running, so that a flop of
  // another domain on its chain breaks the chain. Inputs change and outputs
  // are read at the falling edge.
  integer seed;

  task automatic shift(input string domain, input logic [7:0] chains, input int cycles);
    string sent [8];
    string seen [8];
    for (int k = 0; k < 8; k++) begin
      sent[k] = "";
      seen[k] = "";
    end
    for (int n = 0; n < cycles; n++) begin
      scan_in = $random(seed);
      #(SHIFT_NS / 2.0);
      if (domain == "clk_core") scan_clk = 1'b1;
      else if (domain == "clk_host") clk_host = 1'b1;
      else clk_ring = 1'b1;
      #(SHIFT_NS / 2.0);
      if (domain == "clk_core") scan_clk = 1'b0;
      else if (domain == "clk_host") clk_host = 1'b0;
      else clk_ring = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (!chains[k]) continue;
        sent[k] = {sent[k], scan_in[k] ? "1" : "0"};
        seen[k] = {seen[k], scan_out[k] === 1'b1 ? "1" : scan_out[k] === 1'b0 ? "0" : "x"};
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (!chains[k]) continue;
      $display("SCAN %0d %s in %s", k, domain, sent[k]);
      $display("SCAN %0d %s out %s", k, domain, seen[k]);
    end
  endtask

  int core_cycles;
  int host_cycles;
  int ring_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 2300;
    if (!$value$plusargs("host_cycles=%d", host_cycles)) host_cycles = 2300;
    if (!$value$plusargs("ring_cycles=%d", ring_cycles)) ring_cycles = 2300;
    #(SHIFT_NS);
    shift("clk_core", 8'b0001_1111, core_cycles);
    shift("clk_host", 8'b0110_0000, host_cycles);
    shift("clk_ring", 8'b1000_0000, ring_cycles);
    $display("SCAN done");
    $finish;
  end

endmodule
