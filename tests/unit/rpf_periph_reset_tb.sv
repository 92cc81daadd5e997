// Four-state check (Icarus) that no control output of the host interface, the ring
// node or the clock mux is unknown once the resets have acted
`timescale 1ps / 1ps

module rpf_periph_reset_tb;

  logic clk_host = 1'b0;
  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_ring = 1'b0;
  logic host_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic host_rst;
  logic core_rst;
  logic core_block;
  logic ring_rst;
  logic clk_core;
  logic fast_on;
  logic slow_on;
  logic select_slow;

  always #500 clk_host = ~clk_host;
  always #556 clk_fast = ~clk_fast;
  always #833 clk_slow = ~clk_slow;
  always #5000 clk_ring = ~clk_ring;

  // The select register of the core, cleared by the core reset
  always @(posedge clk_core) begin
    if (core_rst) select_slow <= 1'b0;
  end

  rpf_clock_mux clock_mux (
    .clk_fast(clk_fast), .clk_slow(clk_slow), .scan_clk(1'b0), .test_mode(1'b0),
    .select_slow(select_slow), .clk_core(clk_core), .fast_on(fast_on), .slow_on(slow_on)
  );

  rpf_reset_sync host_reset_sync (.clk(clk_host), .rst_n_pin(host_rst_n), .rst(host_rst));
  rpf_core_reset core_reset_sync (
    .clk_core(clk_core), .clk_host(clk_host), .rst_n_pin(core_rst_n), .core_rst(core_rst), .core_rst_next(),
    .host_block(core_block)
  );
  rpf_reset_sync ring_reset_sync (.clk(clk_ring), .rst_n_pin(ring_rst_n), .rst(ring_rst));

  logic         host_req_ready;
  logic         host_snp_ready;
  logic         host_rsp_valid;
  logic [14:0]  host_rsp_tag;
  logic [2:0]   host_rsp_status;
  logic [511:0] host_rsp_data;
  logic         req_valid;
  logic [95:0]  req_data;
  logic         snp_valid;
  logic [66:0]  snp_data;
  logic [6:0]   rsp_free;
  logic         host_flush;
  logic         host_flush_ack;

  // The core acknowledges a flush at once
  always @(posedge clk_core) begin
    if (core_rst) host_flush_ack <= 1'b0;
    else host_flush_ack <= host_flush;
  end

  rpf_host_if host_if (
    .clk_host(clk_host), .clk_core(clk_core), .host_rst(host_rst), .core_rst(core_rst),
    .core_block(core_block), .host_req_valid(1'b0), .host_req_ready(host_req_ready), .host_req_data(96'h0),
    .host_snp_valid(1'b0), .host_snp_ready(host_snp_ready), .host_snp_data(67'h0),
    .host_rsp_valid(host_rsp_valid), .host_rsp_ready(1'b1), .host_rsp_tag(host_rsp_tag),
    .host_rsp_status(host_rsp_status), .host_rsp_data(host_rsp_data),
    .req_valid(req_valid), .req_data(req_data), .req_pop(1'b0),
    .snp_valid(snp_valid), .snp_data(snp_data), .snp_pop(1'b0),
    .rsp_write(1'b0), .rsp_tag(15'h0), .rsp_status(3'h0), .rsp_data(512'h0), .rsp_free(rsp_free),
    .host_flush(host_flush), .host_flush_ack(host_flush_ack)
  );

  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [15:0] reg_write_data;

  rpf_ring_node ring_node (
    .clk_ring(clk_ring), .ring_rst(ring_rst), .clk_core(clk_core), .core_rst(core_rst),
    .ring_in_valid(1'b0), .ring_in_data(16'h0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address), .reg_write_data(reg_write_data),
    .reg_done(1'b0), .reg_read_data(16'h0)
  );

  integer errors = 0;

  task check_known(input [8*24-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      $display("ERROR: %0s is %b", name, value);
      errors = errors + 1;
    end
  endtask

  initial begin
    #400000;
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200000;
    check_known("clk_core enables", fast_on ^ slow_on);
    check_known("host_req_ready", host_req_ready);
    check_known("host_snp_ready", host_snp_ready);
    check_known("host_rsp_valid", host_rsp_valid);
    check_known("req_valid", req_valid);
    check_known("snp_valid", snp_valid);
    check_known("rsp_free", ^rsp_free);
    check_known("host_flush", host_flush);
    check_known("ring_out_valid", ring_out_valid);
    check_known("ring_out_data", ^ring_out_data);
    check_known("reg_valid", reg_valid);
    if (host_req_ready !== 1'b1 || host_snp_ready !== 1'b1 || rsp_free !== 7'd64 || fast_on !== 1'b1) begin
      $display("ERROR: not ready after reset: %b %b %0d %b", host_req_ready, host_snp_ready, rsp_free, fast_on);
      errors = errors + 1;
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

endmodule
