// Maps the clock gate wrapper onto the kit's integrated clock gate
(* techmap_celltype = "rpf_clock_gate" *)
module rpf_clock_gate_to_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_SL gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
