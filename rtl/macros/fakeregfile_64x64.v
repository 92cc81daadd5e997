// Simulation model of fakeregfile_64x64: written on wclk, read on rclk
module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg  [63:0] rdata_out;
  input  wire [5:0]  raddr_in;
  input  wire        ren_in;
  input  wire        rclk;
  input  wire [63:0] wdata_in;
  input  wire [5:0]  waddr_in;
  input  wire        wen_in;
  input  wire [63:0] wmask_in;
  input  wire        wclk;

  reg [63:0] memory [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Output undefined after an idle cycle
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
