// Unit testbench of rpf_host_if: request, snoop and response crossings under random
// stalls, with host and core resets in mid-traffic
`timescale 1ps / 100fs

module rpf_host_if_tb;

  logic clk_host;
  logic clk_core;
  logic host_rst_n;
  logic core_rst_n;
  logic host_rst;
  logic core_rst;
  logic core_block;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [95:0]  host_req_data;
  logic         host_snp_valid;
  logic         host_snp_ready;
  logic [66:0]  host_snp_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [14:0]  host_rsp_tag;
  logic [2:0]   host_rsp_status;
  logic [511:0] host_rsp_data;
  logic         req_valid;
  logic [95:0]  req_data;
  logic         req_pop;
  logic         snp_valid;
  logic [66:0]  snp_data;
  logic         snp_pop;
  logic         rsp_write;
  logic [14:0]  rsp_tag;
  logic [2:0]   rsp_status;
  logic [511:0] rsp_data;
  logic [6:0]   rsp_free;
  logic         host_flush;
  logic         host_flush_ack;

  rpf_reset_sync host_reset_sync (.clk(clk_host), .rst_n_pin(host_rst_n), .rst(host_rst));
  rpf_core_reset core_reset_sync (
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_n_pin    (core_rst_n),
    .core_rst     (core_rst),
    .core_rst_next(),
    .host_block   (core_block)
  );

  rpf_host_if dut (.*);

  // Clocks
  real core_half_ps;
  int  stall_pct;
  int  reset_cycles;

  initial begin
    int core_ps;
    if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 1111;
    if (!$value$plusargs("stall_pct=%d", stall_pct)) stall_pct = 30;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 32;
    core_half_ps = real'(core_ps) / 2.0;
  end

  initial begin
    clk_host = 1'b0;
    forever #500 clk_host = ~clk_host;
  end

  initial begin
    clk_core = 1'b0;
    #(real'($urandom_range(1600, 1)));
    forever #(core_half_ps) clk_core = ~clk_core;
  end

  int errors = 0;
  logic checking = 1'b0;

  // Reset history for the checks
  realtime reset_start [$];
  realtime reset_end [$];

  // A word taken shortly after a reset pin fell may still be dropped, because the
  // reset reaches the logic through synchronizers
  function automatic bit reset_between(realtime t0, realtime t1);
    foreach (reset_start[i]) begin
      if (reset_start[i] > t0 - 20000 && reset_start[i] < t1) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit crossed_reset(realtime accepted_at, realtime now);
    foreach (reset_start[i]) begin
      if (reset_start[i] > accepted_at && i < reset_end.size() && reset_end[i] < now) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Host request and snoop drivers
  int unsigned req_next = 0;
  int unsigned snp_next = 0;
  realtime req_accepted_at [int unsigned];
  realtime snp_accepted_at [int unsigned];
  int unsigned req_accepts_window = 0;
  logic window = 1'b0;

  function automatic logic [95:0] req_word(int unsigned seq);
    return {seq, seq ^ 32'h5a5a_1234, ~seq};
  endfunction

  function automatic logic [66:0] snp_word(int unsigned seq);
    return {3'(seq), seq ^ 32'h0f0f_c3c3, seq};
  endfunction

  initial begin
    host_req_valid = 1'b0;
    host_snp_valid = 1'b0;
    host_rsp_ready = 1'b0;
  end

  always @(posedge clk_host) begin
    if (host_req_valid && host_req_ready) begin
      req_accepted_at[req_next] = $realtime;
      req_next++;
      if (window) req_accepts_window++;
    end
    if (host_snp_valid && host_snp_ready) begin
      snp_accepted_at[snp_next] = $realtime;
      snp_next++;
    end

    // Keep offering while not taken, so that a transfer is offered in the first
    // cycle after every reset
    if (!(host_req_valid && !host_req_ready)) host_req_valid <= ($urandom_range(99) >= stall_pct);
    if (!(host_snp_valid && !host_snp_ready)) host_snp_valid <= ($urandom_range(99) >= stall_pct);
    host_rsp_ready <= ($urandom_range(99) >= stall_pct);
  end

  assign host_req_data = req_word(req_next);
  assign host_snp_data = snp_word(snp_next);

  // Ready must be low while the logic behind it is in reset or the flush is open
  logic flush_open = 1'b0;

  always @(posedge clk_host) begin
    if (checking && host_rst && (host_req_ready || host_snp_ready)) begin
      $display("ERROR: %0t ready high in host reset", $time);
      errors++;
    end
    if (checking && dut.core_rst_at_host && (host_req_ready || host_snp_ready)) begin
      $display("ERROR: %0t ready high while the core reset is seen", $time);
      errors++;
    end
    if (checking && core_rst && (host_req_ready || host_snp_ready)) begin
      $display("ERROR: %0t ready high while the core is in reset", $time);
      errors++;
    end
    if (checking && flush_open && (host_req_ready || host_snp_ready)) begin
      $display("ERROR: %0t ready high before the flush handshake completed", $time);
      errors++;
    end
    if (checking && host_rst && host_rsp_valid) begin
      $display("ERROR: %0t response valid in host reset", $time);
      errors++;
    end
  end

  // Core side consumer
  logic req_pop_enable = 1'b0;
  logic snp_pop_enable = 1'b0;
  int unsigned req_last = 0;
  int unsigned snp_last = 0;
  bit req_any = 1'b0;
  bit snp_any = 1'b0;
  int unsigned req_delivered = 0;
  int unsigned snp_delivered = 0;
  int unsigned req_pops_window = 0;

  assign req_pop = req_pop_enable & req_valid;
  assign snp_pop = snp_pop_enable & snp_valid;

  task automatic check_delivery(input string name, input int unsigned seq, input bit any, input int unsigned last,
                                ref realtime accepted_at [int unsigned]);
    if (!accepted_at.exists(seq)) begin
      $display("ERROR: %0t %s %0d delivered but never accepted", $time, name, seq);
      errors++;
      return;
    end
    if (any && seq <= last) begin
      $display("ERROR: %0t %s %0d delivered after %0d", $time, name, seq, last);
      errors++;
    end
    for (int unsigned s = any ? last + 1 : 0; s < seq; s++) begin
      if (accepted_at.exists(s) && !reset_between(accepted_at[s], $realtime)) begin
        $display("ERROR: %0t %s %0d lost without a reset", $time, name, s);
        errors++;
      end
    end
    if (crossed_reset(accepted_at[seq], $realtime)) begin
      $display("ERROR: %0t %s %0d delivered across a reset", $time, name, seq);
      errors++;
    end
  endtask

  always @(posedge clk_core) begin
    if (checking && req_pop) begin
      if (req_data != req_word(req_data[95:64])) begin
        $display("ERROR: %0t request word corrupt %h", $time, req_data);
        errors++;
      end
      check_delivery("request", req_data[95:64], req_any, req_last, req_accepted_at);
      req_last = req_data[95:64];
      req_any = 1'b1;
      req_delivered++;
      if (window) req_pops_window++;
    end
    if (checking && snp_pop) begin
      if (snp_data != snp_word(snp_data[31:0])) begin
        $display("ERROR: %0t snoop word corrupt %h", $time, snp_data);
        errors++;
      end
      check_delivery("snoop", snp_data[31:0], snp_any, snp_last, snp_accepted_at);
      snp_last = snp_data[31:0];
      snp_any = 1'b1;
      snp_delivered++;
    end
    req_pop_enable <= ($urandom_range(99) >= stall_pct);
    snp_pop_enable <= ($urandom_range(99) >= stall_pct);
  end

  // Core side responses, written only against counted space
  int unsigned rsp_next = 0;
  realtime rsp_written_at [int unsigned];
  int unsigned rsp_writes_window = 0;

  function automatic logic [511:0] rsp_word(int unsigned seq);
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = seq ^ (32'h1357_9bdf * i);
    end
    return word;
  endfunction

  initial rsp_write = 1'b0;

  always @(posedge clk_core) begin
    if (rsp_write) begin
      rsp_written_at[rsp_next] = $realtime;
      rsp_next++;
      if (window) rsp_writes_window++;
    end
    if (checking && rsp_free > 7'd64) begin
      $display("ERROR: %0t rsp_free %0d", $time, rsp_free);
      errors++;
    end
    if (checking && rsp_free != 0 &&
        32'(rsp_free) > 64 - 32'(7'(dut.response_fifo.write_pointer - dut.response_fifo.release_pointer))) begin
      $display("ERROR: %0t rsp_free %0d overstates the space", $time, rsp_free);
      errors++;
    end
    rsp_write <= (int'(rsp_free) - int'(rsp_write) > 0) && !host_flush && ($urandom_range(99) >= stall_pct / 2);
  end

  assign rsp_tag = rsp_next[14:0];
  assign rsp_status = rsp_next[17:15];
  assign rsp_data = rsp_word(rsp_next);

  // Host side response checker
  int unsigned rsp_last = 0;
  bit rsp_any = 1'b0;
  int unsigned rsp_delivered = 0;
  int unsigned rsp_taken_window = 0;
  logic held_valid = 1'b0;
  logic [529:0] held_word;

  always @(posedge clk_host) begin
    if (checking && held_valid && !host_rst && !dut.core_rst_at_host &&
        (!host_rsp_valid || {host_rsp_tag, host_rsp_status, host_rsp_data} != held_word)) begin
      $display("ERROR: %0t response changed before it was taken", $time);
      errors++;
    end
    held_valid <= host_rsp_valid && !host_rsp_ready;
    held_word <= {host_rsp_tag, host_rsp_status, host_rsp_data};

    if (checking && host_rsp_valid && host_rsp_ready) begin
      int unsigned seq;
      seq = host_rsp_data[31:0];
      if (host_rsp_data != rsp_word(seq) || host_rsp_tag != seq[14:0] || host_rsp_status != seq[17:15]) begin
        $display("ERROR: %0t response corrupt, tag %h status %0d", $time, host_rsp_tag, host_rsp_status);
        errors++;
      end
      if (rsp_any && seq <= rsp_last) begin
        $display("ERROR: %0t response %0d after %0d", $time, seq, rsp_last);
        errors++;
      end
      for (int unsigned s = rsp_any ? rsp_last + 1 : 0; s < seq; s++) begin
        if (rsp_written_at.exists(s) && !reset_between(rsp_written_at[s], $realtime)) begin
          $display("ERROR: %0t response %0d lost without a reset", $time, s);
          errors++;
        end
      end
      if (rsp_written_at.exists(seq) && crossed_reset(rsp_written_at[seq], $realtime)) begin
        $display("ERROR: %0t response %0d delivered across a reset", $time, seq);
        errors++;
      end
      rsp_last = seq;
      rsp_any = 1'b1;
      rsp_delivered++;
      if (window) rsp_taken_window++;
    end
  end

  // Core flush acknowledge, cleared by the core reset
  int ack_delay = 0;

  always @(posedge clk_core) begin
    if (core_rst) begin
      host_flush_ack <= 1'b0;
      ack_delay <= $urandom_range(20);
    end else if (host_flush && !host_flush_ack) begin
      if (ack_delay == 0) host_flush_ack <= 1'b1;
      else ack_delay <= ack_delay - 1;
    end else if (!host_flush && host_flush_ack) begin
      host_flush_ack <= 1'b0;
      ack_delay <= $urandom_range(20);
    end
  end

  always @(posedge clk_core) begin
    if (host_rst) flush_open <= 1'b1;
    else if (!host_flush && (host_flush_ack || core_rst)) flush_open <= 1'b0;
  end

  // Ready after a host reset, measured in host cycles from the end of the reset
  realtime host_reset_ended;
  bit measuring_ready = 1'b0;
  int longest_ready_delay = 0;

  always @(negedge host_rst) begin
    host_reset_ended = $realtime;
    measuring_ready = 1'b1;
  end

  always @(posedge clk_host) begin
    if (measuring_ready && host_req_ready) begin
      int delay;
      delay = int'(($realtime - host_reset_ended) / 1000.0);
      if (delay > longest_ready_delay) longest_ready_delay = delay;
      measuring_ready = 1'b0;
    end
  end

  // Reset pulses, lengths in cycles of the domain's own clock
  task automatic pulse_reset(input bit host, input bit core, input int cycles);
    realtime started;
    started = $realtime;
    reset_start.push_back(started);
    if (host) host_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (host) begin
      fork
        repeat (cycles) @(posedge clk_host);
        repeat (cycles) @(posedge clk_core);
      join
    end else begin
      repeat (cycles) @(posedge clk_core);
    end
    #($urandom_range(900, 1));
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    // The reset counts as ended once both domains have left it
    repeat (4) @(posedge clk_host);
    repeat (4) @(posedge clk_core);
    wait (!core_rst);
    reset_end.push_back($realtime);
  endtask

  initial begin
    host_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (40) @(posedge clk_core);
    repeat (40) @(posedge clk_host);
    reset_start.push_back($realtime);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk_host);
    repeat (4) @(posedge clk_core);
    reset_end.push_back($realtime);
    checking = 1'b1;

    // Throughput with no stalls on either side
    if (stall_pct == 0) begin
      repeat (200) @(posedge clk_host);
      window = 1'b1;
      repeat (1000) @(posedge clk_host);
      window = 1'b0;
      $display("FIGURE requests_per_kcycle_host %0d", req_accepts_window);
      $display("FIGURE responses_per_kcycle_host %0d", rsp_taken_window);
    end

    for (int round = 0; round < 60; round++) begin
      repeat ($urandom_range(400, 20)) @(posedge clk_host);
      #($urandom_range(999, 0));
      case (round % 4)
        0: pulse_reset(1'b1, 1'b0, reset_cycles + (round % 8 == 0 ? 0 : $urandom_range(30)));
        1: pulse_reset(1'b0, 1'b1, reset_cycles + (round % 8 == 1 ? 0 : $urandom_range(30)));
        2: pulse_reset(1'b1, 1'b1, reset_cycles + $urandom_range(30));
        default: pulse_reset(round % 8 == 3, round % 8 != 3, reset_cycles);
      endcase
    end

    repeat (500) @(posedge clk_host);
    $display("FIGURE requests_delivered %0d of %0d", req_delivered, req_next);
    $display("FIGURE snoops_delivered %0d of %0d", snp_delivered, snp_next);
    $display("FIGURE responses_delivered %0d of %0d", rsp_delivered, rsp_next);
    $display("FIGURE longest_ready_after_host_reset_cycles %0d", longest_ready_delay);
    if (req_delivered < 1000 || snp_delivered < 1000 || rsp_delivered < 1000) begin
      $display("ERROR: too little traffic");
      errors++;
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL, watchdog");
    $finish;
  end

endmodule
