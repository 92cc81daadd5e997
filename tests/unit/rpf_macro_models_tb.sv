// Four-state check (Icarus) of the macro models behind the SRAM wrappers
`timescale 1ps / 1ps

module rpf_macro_models_tb;

  logic         clk = 1'b0;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;
  logic         read_clk = 1'b0;
  logic         read_enable;
  logic [5:0]   read_address;
  logic [63:0]  file_read_data;
  integer       errors = 0;

  always #500 clk = ~clk;
  always #357 read_clk = ~read_clk;

  rpf_sram_256x128 sram (
    .clk(clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(read_data)
  );

  rpf_regfile_64x64 file (
    .write_clk(clk), .write_enable(enable & write), .write_address(address[5:0]), .write_data(write_data[63:0]),
    .read_clk(read_clk), .read_enable(read_enable), .read_address(read_address), .read_data(file_read_data)
  );

  task access(input logic en, input logic wr, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    enable = en;
    write = wr;
    address = addr;
    write_data = data;
  endtask

  task expect_read(input logic [127:0] value);
    @(negedge clk);
    if (read_data !== value) begin
      $display("ERROR: read %h, expected %h", read_data, value);
      errors = errors + 1;
    end
  endtask

  initial begin
    read_enable = 1'b0;
    access(1, 1, 8'd3, {4{32'h1111_0003}});
    access(1, 1, 8'd4, {4{32'h2222_0004}});
    access(1, 1, 8'd3, {4{32'h3333_0003}});
    access(1, 0, 8'd3, 0);
    expect_read({4{32'h3333_0003}});
    access(1, 0, 8'd4, 0);
    expect_read({4{32'h2222_0004}});
    access(0, 0, 8'd4, 0);
    expect_read({128{1'bx}});
    access(1, 1, 8'd4, 0);
    expect_read({128{1'bx}});
    access(0, 0, 8'd0, 0);

    // Register file read on its own clock
    @(negedge read_clk);
    read_enable = 1'b1;
    read_address = 6'd3;
    @(negedge read_clk);
    if (file_read_data !== 64'h3333_0003_3333_0003) begin
      $display("ERROR: file read %h", file_read_data);
      errors = errors + 1;
    end
    read_enable = 1'b0;
    @(negedge read_clk);
    if (file_read_data !== {64{1'bx}}) begin
      $display("ERROR: file idle output %h", file_read_data);
      errors = errors + 1;
    end

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

endmodule
