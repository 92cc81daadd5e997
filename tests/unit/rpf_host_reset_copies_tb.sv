// Unit testbench of the two clk_core copies of the host reset: the copy at the top, which
// feeds the full reset detection, is moved against the copy in rpf_host_if, which feeds the
// host flush, by up to one core cycle ahead to two behind at either edge of the host reset
`timescale 1ps / 1ps

module rpf_host_reset_copies_tb;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_host = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #556 clk_fast = ~clk_fast;
  always #833 clk_slow = ~clk_slow;
  always #500 clk_host = ~clk_host;
  always #5000 clk_ring = ~clk_ring;

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [95:0]  host_req_data = '0;
  logic         host_snp_valid = 1'b0;
  logic         host_snp_ready;
  logic [66:0]  host_snp_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b1;
  logic [14:0]  host_rsp_tag;
  logic [2:0]   host_rsp_status;
  logic [511:0] host_rsp_data;
  logic         get_valid;
  logic [127:0] get_data;
  logic         fill_ready;
  logic         ret_valid;
  logic [45:0]  ret_addr;
  logic         ret_last;
  logic [511:0] ret_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_out;

  isonoe_rpf dut (
    .clk_fast(clk_fast), .clk_slow(clk_slow), .clk_host(clk_host), .clk_ring(clk_ring), .scan_clk(1'b0),
    .rst_core_n(rst_core_n), .rst_host_n(rst_host_n), .rst_ring_n(rst_ring_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_data(host_req_data),
    .host_snp_valid(host_snp_valid), .host_snp_ready(host_snp_ready), .host_snp_data(host_snp_data),
    .host_rsp_valid(host_rsp_valid), .host_rsp_ready(host_rsp_ready), .host_rsp_tag(host_rsp_tag),
    .host_rsp_status(host_rsp_status), .host_rsp_data(host_rsp_data),
    .get_valid(get_valid), .get_data(get_data), .get_credit(1'b0),
    .fill_valid(1'b0), .fill_ready(fill_ready), .fill_tag(15'd0), .fill_data(512'd0),
    .ret_valid(ret_valid), .ret_ready(1'b1), .ret_addr(ret_addr), .ret_last(ret_last), .ret_data(ret_data),
    .ring_in_valid(1'b0), .ring_in_data(16'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // Moved copy. Its rising edge follows source rise_source and its falling edge source
  // fall_source: source 0 is the first flop of the rpf_host_if copy, source 1 that copy
  // itself, and sources 2 and 3 are one and two core cycles after it.
  int   rise_source = 1;
  int   fall_source = 1;
  logic [3:0] source;
  logic [1:0] later;
  logic moved_copy;

  always @(posedge dut.clk_core) later <= {later[0], dut.host_if.host_rst_at_core};

  assign source = {later, dut.host_if.host_rst_at_core, dut.host_if.host_reset_sync.sync_stage[0]};

  // +stuck_copy holds the copy low, a disagreement that must fail this bench
  bit stuck_copy;

  initial stuck_copy = $test$plusargs("stuck_copy");

  assign moved_copy = !stuck_copy & (dut.host_rst ? source[rise_source] : source[fall_source]);

  // The simulator takes a forced expression once, so the force is repeated on every change
  always @(moved_copy) force dut.host_rst_core = moved_copy;

  int errors = 0;

  task automatic error(input string message);
    $display("ERROR: %0t rise %0d fall %0d: %s", $time, rise_source - 1, fall_source - 1, message);
    errors++;
  endtask

  // Events of the core side
  bit full_reset_seen;
  bit flush_seen;

  int copies_differ;

  always @(posedge dut.clk_core) begin
    if (dut.host_rst_core !== dut.host_if.host_rst_at_core) copies_differ++;
    if (dut.mode_ctrl.full_reset) full_reset_seen <= 1'b1;
    if (dut.host_if.host_flush) flush_seen <= 1'b1;
  end

  // A snoop with a misaligned address is answered BAD_REQUEST whatever the table holds
  logic [14:0] snoop_tag = 15'h100;

  task automatic check_snoop(input string when);
    int cycles;
    snoop_tag++;
    @(posedge clk_host);
    host_snp_valid <= 1'b1;
    host_snp_data <= {snoop_tag, 40'h12345, 12'h040};
    do @(posedge clk_host); while (!host_snp_ready);
    host_snp_valid <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_host);
      cycles++;
    end while (!(host_rsp_valid && host_rsp_ready) && cycles < 200);
    if (!host_rsp_valid || host_rsp_tag !== snoop_tag || host_rsp_status !== 3'd3)
      error($sformatf("%s: snoop %h answered valid %0b tag %h status %0d", when, snoop_tag, host_rsp_valid,
                      host_rsp_tag, host_rsp_status));
    repeat (4) @(posedge clk_host);
    if (host_rsp_valid) error($sformatf("%s: a second response after the snoop", when));
  endtask

  // The host ports must be ready within 64 host cycles of the last reset ending
  task automatic check_ready(input string when);
    int cycles;
    cycles = 0;
    while (!(host_req_ready && host_snp_ready) && cycles < 64) begin
      @(posedge clk_host);
      cycles++;
    end
    if (!(host_req_ready && host_snp_ready)) error($sformatf("%s: host ports not ready 64 host cycles after reset", when));
  endtask

  task automatic core_reset_alone();
    rst_core_n <= 1'b0;
    #(40 * 1111);
    rst_core_n <= 1'b1;
    #(20 * 1111);
  endtask

  // Scenarios, each reset held for its minimum length or a little more
  task automatic host_alone();
    logic [3:0] epoch_before;
    core_reset_alone();
    epoch_before = dut.mode_ctrl.epoch;
    full_reset_seen = 1'b0;
    flush_seen = 1'b0;
    rst_host_n <= 1'b0;
    #(36000 + $urandom_range(1000));
    rst_host_n <= 1'b1;
    check_ready("host reset alone");
    if (!flush_seen) error("host reset alone: no host flush");
    if (full_reset_seen) error("host reset alone: taken as a full reset");
    if (dut.mode_ctrl.epoch !== epoch_before) error("host reset alone: epoch changed");
    check_snoop("host reset alone");
  endtask

  task automatic host_and_core();
    logic [3:0] epoch_before;
    epoch_before = dut.mode_ctrl.epoch;
    full_reset_seen = 1'b0;
    flush_seen = 1'b0;
    rst_host_n <= 1'b0;
    rst_core_n <= 1'b0;
    #(36000 + $urandom_range(1000));
    rst_host_n <= 1'b1;
    rst_core_n <= 1'b1;
    check_ready("host and core resets");
    if (!flush_seen) error("host and core resets: no host flush");
    if (full_reset_seen) error("host and core resets: taken as a full reset");
    if (dut.mode_ctrl.epoch !== 4'(epoch_before + 1)) error("host and core resets: epoch not incremented once");
    check_snoop("host and core resets");
  endtask

  task automatic full_reset();
    core_reset_alone();
    full_reset_seen = 1'b0;
    flush_seen = 1'b0;
    rst_host_n <= 1'b0;
    rst_core_n <= 1'b0;
    rst_ring_n <= 1'b0;
    #(320000 + $urandom_range(1000));
    rst_host_n <= 1'b1;
    rst_core_n <= 1'b1;
    rst_ring_n <= 1'b1;
    check_ready("full reset");
    if (!flush_seen) error("full reset: no host flush");
    if (!full_reset_seen) error("full reset: not recognised");
    if (dut.mode_ctrl.epoch !== 4'd0 || dut.mode_ctrl.credits !== 6'd32 || dut.mode_ctrl.select_slow !== 1'b0)
      error($sformatf("full reset: epoch %0d credits %0d select %0b", dut.mode_ctrl.epoch, dut.mode_ctrl.credits,
                      dut.mode_ctrl.select_slow));
    check_snoop("full reset");
  endtask

  initial begin
    // power-up, from the random state of every flop. The RTL's assertions wait for the reset,
    // since a random state can hold what they forbid.
    $assertoff;
    #(320000 + $urandom_range(10000));
    rst_core_n <= 1'b1;
    rst_host_n <= 1'b1;
    rst_ring_n <= 1'b1;
    check_ready("power-up");
    if (dut.mode_ctrl.epoch !== 4'd0 || dut.mode_ctrl.credits !== 6'd32) error("power-up reset not taken as full");
    check_snoop("power-up");
    $asserton;

    // one core cycle ahead of the rpf_host_if copy up to two behind, at each edge
    for (int rise = 0; rise < 4; rise++) begin
      for (int fall = 0; fall < 4; fall++) begin
        rise_source = rise;
        fall_source = fall;
        copies_differ = 0;
        host_alone();
        host_and_core();
        full_reset();
        if ((copies_differ == 0) != (rise == 1 && fall == 1))
          error($sformatf("the copies differed in %0d core cycles", copies_differ));
      end
    end
    $display("FIGURE offsets_tried 16");

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL, watchdog");
    $finish;
  end

endmodule
