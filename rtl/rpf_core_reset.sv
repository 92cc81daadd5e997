// Core reset, entered and left in step with the host side of the crossings
module rpf_core_reset (
  input  logic clk_core,
  input  logic clk_host,
  input  logic rst_n_pin,
  output logic core_rst,
  output logic core_rst_next,
  output logic host_block
);

  logic request;
  logic acknowledge;

  rpf_reset_sync core_sync (.clk(clk_core), .rst_n_pin(rst_n_pin), .rst(request));
  rpf_reset_sync host_sync (.clk(clk_host), .rst_n_pin(rst_n_pin), .rst(host_block));
  rpf_sync acknowledge_sync (.clk(clk_core), .d(host_block), .q(acknowledge));

  // The host side blocks its ports as soon as its own synchronizer passes the pin, and the
  // core enters reset only when that block has come back as the acknowledge. It leaves
  // reset when both have dropped, so a new reset always waits for a fresh acknowledge.
  assign core_rst_next = core_rst ? (request | acknowledge) : (request & acknowledge);

  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_next;
  end

endmodule
