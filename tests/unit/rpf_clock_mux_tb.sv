// Unit testbench of rpf_clock_mux: switching back and forth, phase widths at the output
`timescale 1ps / 1fs

module rpf_clock_mux_tb;

  logic clk_fast;
  logic clk_slow;
  logic scan_clk;
  logic test_mode;
  logic select_slow;
  logic clk_core;
  logic fast_on;
  logic slow_on;

  rpf_clock_mux dut (
    .clk_fast   (clk_fast),
    .clk_slow   (clk_slow),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .select_slow(select_slow),
    .clk_core   (clk_core),
    .fast_on    (fast_on),
    .slow_on    (slow_on)
  );

  // Source clocks with random start phases
  realtime fast_offset;
  realtime slow_offset;

  initial begin
    clk_fast = 1'b0;
    fast_offset = real'($urandom_range(1110, 0));
    #(fast_offset);
    forever begin
      #555.5 clk_fast = ~clk_fast;
    end
  end

  initial begin
    clk_slow = 1'b0;
    slow_offset = real'($urandom_range(1666, 0));
    #(slow_offset);
    forever begin
      #833.5 clk_slow = ~clk_slow;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5000 scan_clk = ~scan_clk;
    end
  end

  // Phase widths at the output once the power-up state has settled
  realtime last_edge;
  realtime phase;
  realtime shortest;
  realtime longest;
  logic measuring;
  int phases;
  int errors;

  initial begin
    last_edge = 0;
    shortest = 1.0e9;
    longest = 0;
    measuring = 1'b0;
    phases = 0;
    errors = 0;
  end

  always @(clk_core) begin
    phase = $realtime - last_edge;
    if (measuring) begin
      phases++;
      if (phase < shortest) begin
        shortest = phase;
      end
      if (phase > longest) begin
        longest = phase;
      end
      if (phase < 555.0) begin
        $display("ERROR: %s phase of %0.1f ps ending at %0.1f ps", clk_core ? "low" : "high", phase, $realtime);
        errors++;
      end
    end
    last_edge = $realtime;
  end

  // Which source reaches the output
  task automatic check_source(input logic expect_slow, input string label);
    int fast_edges;
    int slow_edges;
    int core_edges;
    fast_edges = 0;
    slow_edges = 0;
    core_edges = 0;
    fork
      begin
        repeat (20) @(posedge clk_core);
      end
      begin
        forever begin
          @(posedge clk_core);
          core_edges++;
          if (clk_fast) fast_edges++;
          if (clk_slow) slow_edges++;
        end
      end
    join_any
    disable fork;
    if (expect_slow ? (slow_edges != core_edges) : (fast_edges != core_edges)) begin
      $display("ERROR: %s, %0d of %0d edges not from the %s clock", label, core_edges - (expect_slow ? slow_edges : fast_edges),
               core_edges, expect_slow ? "slow" : "fast");
      errors++;
    end
    if (fast_on === slow_on) begin
      $display("ERROR: %s, both enables %b", label, fast_on);
      errors++;
    end
  endtask

  // Select moved from a clk_core register after a random number of cycles
  task automatic switch_to(input logic to_slow);
    repeat ($urandom_range(7, 1)) @(posedge clk_core);
    #($urandom_range(300, 20));
    select_slow = to_slow;
  endtask

  int switches;

  initial begin
    test_mode = 1'b0;
    select_slow = 1'($urandom);
    switches = 0;

    // Settle from the random power-up state, with the select cleared by the core reset meanwhile
    #($urandom_range(8000, 0));
    select_slow = 1'b0;
    #20000;
    @(clk_core);
    #1;
    measuring = 1'b1;
    check_source(1'b0, "after power-up");

    repeat (200) begin
      switch_to(~select_slow);
      switches++;
      #15000;
      check_source(select_slow, select_slow ? "after switch to slow" : "after switch to fast");
    end

    // Select moved at arbitrary times once the previous switch has completed,
    // as early as the enables allow
    repeat (400) begin
      wait ((select_slow ? slow_on : fast_on) && !(select_slow ? fast_on : slow_on));
      #($urandom_range(3000, 0));
      select_slow = ~select_slow;
      switches++;
    end
    #15000;
    check_source(select_slow, "after random toggling");

    // Test mode passes scan_clk
    measuring = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (10) begin
      @(scan_clk);
      #1;
      if (clk_core !== scan_clk) begin
        $display("ERROR: test mode output %b, scan_clk %b", clk_core, scan_clk);
        errors++;
      end
    end

    $display("FIGURE clock_mux_switches %0d", switches);
    $display("FIGURE clock_mux_phases %0d", phases);
    $display("FIGURE clock_mux_shortest_phase_ps %0.1f", shortest);
    $display("FIGURE clock_mux_longest_phase_ps %0.1f", longest);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
