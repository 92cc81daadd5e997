// Staging buffer: SLOTS/4 banks, each a west macro (line bits 255:0) and an east macro
// (bits 511:256) on one address. Global line g = slot * 64 + line lives in bank g mod B, row
// g div B. Each cycle a bank does one of: the fill write (first), the retire read, which the
// retire engine keeps off the fill's bank, or a host read on a bank that neither of them uses.
module rpf_staging #(
  parameter int SLOTS = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_next,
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
  localparam int BANK_BITS = $clog2(BANKS);

  // Bank and row of global line g = slot * 64 + line. Small tables split slot * 64 into
  // base * B + rest and the line into quotient * B + remainder, so only a short add is left.
  function automatic logic [2:0] slot_rest(input logic [4:0] slot);
    logic [2:0] rest;
    rest = '0;
    for (int s = 0; s < 32; s++) begin
      rest = rest | (3'((s * 64) % BANKS) & {3{slot == 5'(s)}});
    end
    return rest;
  endfunction

  function automatic logic [7:0] slot_base(input logic [4:0] slot);
    logic [7:0] base;
    base = '0;
    for (int s = 0; s < 32; s++) begin
      base = base | (8'((s * 64) / BANKS) & {8{slot == 5'(s)}});
    end
    return base;
  endfunction

  function automatic logic [2:0] line_remainder(input logic [5:0] line);
    logic [2:0] remainder;
    remainder = '0;
    for (int l = 0; l < 64; l++) begin
      remainder = remainder | (3'(l % BANKS) & {3{line == 6'(l)}});
    end
    return remainder;
  endfunction

  function automatic logic [4:0] line_quotient(input logic [5:0] line);
    logic [4:0] quotient;
    quotient = '0;
    for (int l = 0; l < 64; l++) begin
      quotient = quotient | (5'(l / BANKS) & {5{line == 6'(l)}});
    end
    return quotient;
  endfunction

  // rest + remainder reaches B, so the line moves one row down
  function automatic logic place_wrap(input logic [4:0] slot, input logic [5:0] line);
    return ({1'b0, slot_rest(slot)} + {1'b0, line_remainder(line)}) >= 4'(BANKS);
  endfunction

  function automatic logic [2:0] bank_of(input logic [4:0] slot, input logic [5:0] line);
    logic [3:0] sum;
    sum = {1'b0, slot_rest(slot)} + {1'b0, line_remainder(line)};
    if (sum >= 4'(BANKS)) begin
      return 3'(sum - 4'(BANKS));
    end
    return 3'(sum);
  endfunction

  function automatic logic [7:0] row_of(input logic [4:0] slot, input logic [5:0] line);
    return slot_base(slot) + 8'(line_quotient(line)) + 8'(place_wrap(slot, line));
  endfunction

  logic          f0_valid;
  logic [10:0]   f0_tag;
  logic [511:0]  f0_data;
  logic          epoch_ok;
  logic [BANK_BITS-1:0] f0_bank;
  logic [7:0]    f0_base;
  logic [4:0]    f0_quotient;
  logic          f0_wrap;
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
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= fill_valid & fill_ready;
    end
  end

  // Ready falls at the edge at which the core enters reset, so that no fill is taken in reset
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~ports_quiet;
    end
  end

  // The epoch compare, the bank and the row tables are taken on the way in. The bank would
  // otherwise sit in front of the retire line choice in the next cycle. Only the row add is
  // left behind the register, because the input budget has no room for it.
  always_ff @(posedge clk) begin
    f0_tag <= fill_tag[10:0];
    f0_data <= fill_data;
    epoch_ok <= (fill_tag[14:11] == epoch);
    f0_bank <= BANK_BITS'(bank_of(fill_tag[10:6], fill_tag[5:0]));
    f0_base <= slot_base(fill_tag[10:6]);
    f0_quotient <= line_quotient(fill_tag[5:0]);
    f0_wrap <= place_wrap(fill_tag[10:6], fill_tag[5:0]);
  end

  assign fill_accept = fill_valid & fill_ready;

  // Fill write; a fill of an older epoch is dropped
  assign write_valid = f0_valid & epoch_ok;
  assign write_bank = 3'(f0_bank);
  assign write_row = f0_base + 8'(f0_quotient) + 8'(f0_wrap);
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
