// Staging buffer: SLOTS/4 banks, each a west macro (line bits 255:0) and an east macro
// (bits 511:256) on one address. Global line g = slot * 64 + line lives in bank g mod B, row
// g div B. Each cycle a bank does one of: the fill write (first), the retire read, which the
// retire engine keeps off the fill's bank, or a host read on a bank that neither of them uses.
module rpf_staging #(
  parameter int SLOTS = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,

  // fill port
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [14:0]   fill_tag,
  input  logic [511:0]  fill_data,
  input  logic          ports_quiet,
  input  logic [3:0]    epoch,
  output logic          fill_accept,
  output logic          fill_written,
  output logic          fill_dropped,

  // landed line, one cycle after the write
  output logic             land_valid,
  output logic [4:0]       land_slot,
  output logic [5:0]       land_line,
  output logic [SLOTS-1:0] land_slot_onehot,
  output logic [63:0]      land_line_onehot,

  // bank written this cycle
  output logic          write_valid,
  output logic [2:0]    write_bank,

  // retire reads
  input  logic          retire_want,
  input  logic [2:0]    retire_bank,
  input  logic          retire_read,
  input  logic [7:0]    retire_row,
  output logic [511:0]  retire_data,

  // host reads
  input  logic          read_valid,
  input  logic [4:0]    read_slot,
  input  logic [5:0]    read_line,
  input  logic [14:0]   read_tag,
  output logic          read_pop,
  input  logic          response_credit,
  output logic          host_valid,
  output logic [14:0]   host_tag,
  output logic [511:0]  host_data
);

  localparam int BANKS = SLOTS / 4;

  function automatic logic [2:0] bank_of(input logic [4:0] slot, input logic [5:0] line);
    logic [10:0] global_line;
    global_line = {slot, line};
    if (BANKS == 4) begin
      return {1'b0, line[1:0]};
    end
    return 3'(global_line % 11'(BANKS));
  endfunction

  function automatic logic [7:0] row_of(input logic [4:0] slot, input logic [5:0] line);
    logic [10:0] global_line;
    global_line = {slot, line};
    if (BANKS == 4) begin
      return {slot[3:0], line[5:2]};
    end
    return 8'(global_line / 11'(BANKS));
  endfunction

  logic          f0_valid;
  logic [10:0]   f0_tag;
  logic [511:0]  f0_data;
  logic          epoch_ok;
  logic [7:0]    write_row;
  logic [2:0]    read_bank;
  logic [7:0]    read_row;
  logic          read_blocked;
  logic [BANKS-1:0] retire_select;
  logic [BANKS-1:0] host_select;
  logic [BANKS-1:0][511:0] bank_data;

  // Fill port registers. Tag and data are taken in every cycle and qualified by f0_valid, so
  // they need neither a load enable nor a clock gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      f0_valid <= 1'b0;
    end else begin
      fill_ready <= ~ports_quiet;
      f0_valid <= fill_valid & fill_ready;
    end
  end

  // The epoch compare is made on the way in, to keep it off the bank choice of the
  // retire and host reads in the next cycle.
  always_ff @(posedge clk) begin
    f0_tag <= fill_tag[10:0];
    f0_data <= fill_data;
    epoch_ok <= (fill_tag[14:11] == epoch);
  end

  assign fill_accept = fill_valid & fill_ready;

  // Fill write; a fill of an older epoch is dropped
  assign write_valid = f0_valid & epoch_ok;
  assign write_bank = bank_of(f0_tag[10:6], f0_tag[5:0]);
  assign write_row = row_of(f0_tag[10:6], f0_tag[5:0]);
  assign fill_written = write_valid;
  assign fill_dropped = f0_valid & ~epoch_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_slot <= f0_tag[10:6];
    land_line <= f0_tag[5:0];
    for (int s = 0; s < SLOTS; s++) begin
      land_slot_onehot[s] <= (f0_tag[10:6] == 5'(s));
    end
    for (int l = 0; l < 64; l++) begin
      land_line_onehot[l] <= (f0_tag[5:0] == 6'(l));
    end
  end

  // Host read on a bank left free by the fill and the retire
  assign read_bank = bank_of(read_slot, read_line);
  assign read_row = row_of(read_slot, read_line);
  assign read_blocked = (write_valid & (write_bank == read_bank)) |
                        (retire_want & (retire_bank == read_bank));
  assign read_pop = read_valid & ~read_blocked & response_credit & ~flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= read_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      host_tag <= read_tag;
    end
  end

  // Read selects, one-hot for the AND-OR muxes below
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      retire_select[b] <= retire_read & (retire_bank == 3'(b));
      host_select[b] <= read_pop & (read_bank == 3'(b));
    end
  end

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic       fill_here;
    logic       retire_here;
    logic       retire_bank_here;
    logic       host_here;
    logic [7:0] address;

    // The address follows the retire candidate, not the issued read, to keep ret_ready
    // on the enable alone.
    assign fill_here = write_valid & (write_bank == 3'(b));
    assign retire_bank_here = retire_want & (retire_bank == 3'(b));
    assign retire_here = retire_read & (retire_bank == 3'(b));
    assign host_here = read_pop & (read_bank == 3'(b));
    assign address = fill_here ? write_row : (retire_bank_here ? retire_row : read_row);

    rpf_sram_256x256 west (
      .clk       (clk),
      .enable    (fill_here | retire_here | host_here),
      .write     (fill_here),
      .address   (address),
      .write_data(f0_data[255:0]),
      .read_data (bank_data[b][255:0])
    );

    rpf_sram_256x256 east (
      .clk       (clk),
      .enable    (fill_here | retire_here | host_here),
      .write     (fill_here),
      .address   (address),
      .write_data(f0_data[511:256]),
      .read_data (bank_data[b][511:256])
    );

    always @(posedge clk) begin
      if (!rst) begin
        assert (32'(fill_here) + 32'(retire_here) + 32'(host_here) <= 1);
      end
    end
  end

  // Read muxes
  always_comb begin
    retire_data = '0;
    host_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      retire_data = retire_data | (bank_data[b] & {512{retire_select[b]}});
      host_data = host_data | (bank_data[b] & {512{host_select[b]}});
    end
  end

endmodule
