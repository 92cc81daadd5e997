// Glitch-free mux of clk_fast and clk_slow into clk_core, with scan_clk in test mode.
// The select enters each source domain through a flop on that source's rising edge and
// an enable flop on its falling edge, each side waiting until the other side's enable
// has fallen. A clock is therefore stopped and started only in its low phase, and the
// output never shows a phase shorter than half a clk_fast period. These flops stay out
// of the scan chains.
module rpf_clock_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic select_slow,
  output logic clk_core,
  output logic fast_on,
  output logic slow_on
);

  logic fast_meta;
  logic slow_meta;
  logic fast_enable;
  logic slow_enable;

  // The select must stay put until the switch it started has completed (new side on,
  // old side off). A change in the middle of a switch can turn both sides on, because
  // the two synchronizers sample it at unrelated times.

  // The first flop of each side samples on the rising edge. The select comes
  // from a clk_core register at the end of the tree, so a falling-edge first
  // flop would leave it half a period less the whole tree insertion.

  // Fast side
  always_ff @(posedge clk_fast) begin
    fast_meta <= ~select_slow & ~slow_on;
  end

  always_ff @(negedge clk_fast) begin
    fast_on <= fast_meta;
  end

  // Slow side
  always_ff @(posedge clk_slow) begin
    slow_meta <= select_slow & ~fast_on;
  end

  always_ff @(negedge clk_slow) begin
    slow_on <= slow_meta;
  end

  // One gating level and one combining cell
  assign fast_enable = fast_on & ~test_mode;
  assign slow_enable = slow_on & ~test_mode;
  assign clk_core = (clk_fast & fast_enable) | (clk_slow & slow_enable) | (scan_clk & test_mode);

endmodule
