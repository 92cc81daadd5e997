// Four-state reset testbench of isonoe_rpf (Icarus)
`timescale 1ns / 10fs

module reset_x_check;

  localparam realtime FAST_NS = 1.111;
  localparam realtime SLOW_NS = 1.667;
  localparam realtime HOST_NS = 1.0;
  localparam realtime RING_NS = 10.0;
  localparam realtime SCAN_NS = 10.0;
  localparam int MIN_CYCLES = 32;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_host = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic [7:0]   scan_out;
  logic         host_req_ready;
  logic         host_snp_ready;
  logic         host_rsp_valid;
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

  // Idle inputs: no requests, snoops, fills, credits or ring words, and every ready high
  isonoe_rpf dut (
    .clk_fast(clk_fast), .clk_slow(clk_slow), .clk_host(clk_host), .clk_ring(clk_ring), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_host_n(rst_host_n), .rst_ring_n(rst_ring_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .host_req_valid(1'b0), .host_req_ready(host_req_ready), .host_req_data(96'h0),
    .host_snp_valid(1'b0), .host_snp_ready(host_snp_ready), .host_snp_data(67'h0),
    .host_rsp_valid(host_rsp_valid), .host_rsp_ready(1'b1), .host_rsp_tag(host_rsp_tag),
    .host_rsp_status(host_rsp_status), .host_rsp_data(host_rsp_data),
    .get_valid(get_valid), .get_data(get_data), .get_credit(1'b0),
    .fill_valid(1'b0), .fill_ready(fill_ready), .fill_tag(15'h0), .fill_data(512'h0),
    .ret_valid(ret_valid), .ret_ready(1'b1), .ret_addr(ret_addr), .ret_last(ret_last), .ret_data(ret_data),
    .ring_in_valid(1'b0), .ring_in_data(16'h0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // Clocks at their own periods, with unrelated phases
  realtime slow_phase;
  realtime host_phase;
  realtime ring_phase;

  initial begin
    if (!$value$plusargs("slow_phase=%f", slow_phase)) slow_phase = 0.29;
    if (!$value$plusargs("host_phase=%f", host_phase)) host_phase = 0.13;
    if (!$value$plusargs("ring_phase=%f", ring_phase)) ring_phase = 1.7;
    fork
      forever #(FAST_NS / 2.0) clk_fast = ~clk_fast;
      begin
        #(slow_phase);
        forever #(SLOW_NS / 2.0) clk_slow = ~clk_slow;
      end
      begin
        #(host_phase);
        forever #(HOST_NS / 2.0) clk_host = ~clk_host;
      end
      begin
        #(ring_phase);
        forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #3.1;
        forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  // Checks at every edge of every clock
  bit checking = 1'b0;
  int samples = 0;
  int unknown_count = 0;
  bit not_ready = 1'b0;
  string phase_name = "power-up";
  string scenario;
  string steps;
  realtime settle_ns;

  localparam int OUTPUTS = 15;
  string output_name[OUTPUTS];
  int unknown_samples[OUTPUTS];
  realtime first_unknown[OUTPUTS];
  string first_phase[OUTPUTS];

  task automatic report_unknown(input int index, input string name, input string value);
    unknown_count++;
    if (unknown_samples[index] == 0) begin
      output_name[index] = name;
      first_unknown[index] = $realtime;
      first_phase[index] = {phase_name, ", value ", value};
    end
    unknown_samples[index]++;
  endtask

  task automatic check_outputs();
    if (!checking) return;
    samples++;

    // Control outputs, known in every cycle
    if ($isunknown(scan_out)) report_unknown(0, "scan_out", $sformatf("%h", scan_out));
    if ($isunknown(host_req_ready)) report_unknown(1, "host_req_ready", $sformatf("%h", host_req_ready));
    if ($isunknown(host_snp_ready)) report_unknown(2, "host_snp_ready", $sformatf("%h", host_snp_ready));
    if ($isunknown(host_rsp_valid)) report_unknown(3, "host_rsp_valid", $sformatf("%h", host_rsp_valid));
    if ($isunknown(get_valid)) report_unknown(5, "get_valid", $sformatf("%h", get_valid));
    if ($isunknown(fill_ready)) report_unknown(6, "fill_ready", $sformatf("%h", fill_ready));
    if ($isunknown(ret_valid)) report_unknown(7, "ret_valid", $sformatf("%h", ret_valid));
    if ($isunknown(ring_out_valid)) report_unknown(9, "ring_out_valid", $sformatf("%h", ring_out_valid));

    // Data, known while its valid is high
    if (host_rsp_valid === 1'b1 && $isunknown(host_rsp_tag))
      report_unknown(10, "host_rsp_tag", $sformatf("%h", host_rsp_tag));
    if (host_rsp_valid === 1'b1 && $isunknown(host_rsp_status))
      report_unknown(4, "host_rsp_status", $sformatf("%h", host_rsp_status));
    if (host_rsp_valid === 1'b1 && host_rsp_status === 3'd0 && $isunknown(host_rsp_data))
      report_unknown(11, "host_rsp_data", $sformatf("%h", host_rsp_data));
    if (get_valid === 1'b1 && $isunknown(get_data)) report_unknown(12, "get_data", $sformatf("%h", get_data));
    if (ret_valid === 1'b1 && ($isunknown(ret_addr) || $isunknown(ret_data)))
      report_unknown(13, "ret_addr or ret_data", $sformatf("%h", ret_data));
    if (ret_valid === 1'b1 && $isunknown(ret_last))
      report_unknown(8, "ret_last", $sformatf("%h", ret_last));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      report_unknown(14, "ring_out_data", $sformatf("%h", ring_out_data));
  endtask

  always @(posedge clk_fast) check_outputs();
  always @(posedge clk_slow) check_outputs();
  always @(posedge clk_host) check_outputs();
  always @(posedge clk_ring) check_outputs();

  // Reset sequences
  task automatic hold_reset(input string which, input realtime length_ns);
    phase_name = {which, " reset alone"};
    if (which == "core") rst_core_n = 1'b0;
    else if (which == "host") rst_host_n = 1'b0;
    else rst_ring_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_ring_n = 1'b1;
    phase_name = {"after the ", which, " reset"};
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", steps)) steps = "full";
    if (!$value$plusargs("name=%s", scenario)) scenario = steps;
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 2000.0;

    // Full reset at its minimum: all three pins low together for 32 ring cycles
    #(MIN_CYCLES * RING_NS);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;
    phase_name = "after the full reset";
    #(settle_ns);

    // Each reset alone at its minimum, the host's also 32 core cycles long
    if (steps == "alone") begin
      hold_reset("core", MIN_CYCLES * FAST_NS);
      #(settle_ns);
      hold_reset("host", MIN_CYCLES * (FAST_NS > HOST_NS ? FAST_NS : HOST_NS));
      #(settle_ns);
      hold_reset("ring", MIN_CYCLES * RING_NS);
      #(settle_ns);
    end

    // Data buses still unknown while their valid is low, for information
    begin
      string unknown_data;
      unknown_data = "";
      if ($isunknown(host_rsp_tag)) unknown_data = {unknown_data, " host_rsp_tag"};
      if ($isunknown(host_rsp_data)) unknown_data = {unknown_data, " host_rsp_data"};
      if ($isunknown(get_data)) unknown_data = {unknown_data, " get_data"};
      if ($isunknown(ret_addr)) unknown_data = {unknown_data, " ret_addr"};
      if ($isunknown(ret_data)) unknown_data = {unknown_data, " ret_data"};
      if ($isunknown(ring_out_data)) unknown_data = {unknown_data, " ring_out_data"};
      if (unknown_data != "")
        $display("NOTE reset_x %s: unknown with valid low at the end:%s", scenario, unknown_data);
    end

    // An idle block that has left its resets is ready on both ports
    if (host_req_ready !== 1'b1 || fill_ready !== 1'b1) begin
      $display("FAIL reset_x %s: host_req_ready %b and fill_ready %b at the end", scenario, host_req_ready,
               fill_ready);
      not_ready = 1'b1;
    end
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_samples[i] > 0)
        $display("FAIL reset_x %s: %s unknown in %0d of %0d samples, first at %0.3f ns (%s)", scenario,
                 output_name[i], unknown_samples[i], samples, first_unknown[i], first_phase[i]);
    if (unknown_count == 0 && !not_ready && samples > 0)
      $display("PASS reset_x %s: control outputs known at all %0d samples up to %0.1f ns", scenario, samples,
               $realtime);
    else if (unknown_count > 0)
      $display("FAIL reset_x %s: %0d unknown values in %0d samples", scenario, unknown_count, samples);
    $display("DONE reset_x %s", scenario);
    $finish;
  end

endmodule
