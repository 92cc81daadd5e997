// Reset synchronizer, active-low pin to active-high synchronous reset
module rpf_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // Both edges of the pin pass the three stages, because the scan flops of
  // the kit have no asynchronous reset. Assertion therefore also takes three
  // edges of clk.
  logic [2:0] reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[1:0], rst_n_pin};
  end

  assign rst = ~reset_stage[2];

endmodule
