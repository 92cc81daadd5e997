// Two-clock flop FIFO with Gray pointers, a port input register and a show-ahead output.
// A word taken at the port is written into the entry at the write pointer in the next
// cycle. in_ready is a register that counts that word and any word taken in the same
// cycle, and it drops at once on write_hold, so it never offers space the FIFO lacks.
module rpf_async_fifo #(
  parameter int WIDTH = 96,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_block,
  input  logic             write_clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  input  logic             read_clk,
  input  logic             read_block,
  input  logic             read_clear,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] read_gray;

  // Write side
  logic                    ready_q;
  logic                    accepted;
  logic [WIDTH-1:0]        accepted_data;
  logic                    accept;
  logic                    store;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_seen;
  logic [POINTER_BITS:0]   used_after_store;
  logic                    room_for_one;
  logic                    room_for_two;

  assign in_ready = ready_q & ~write_hold;
  assign accept = in_valid & in_ready;
  assign store = accepted & ~write_block;
  assign write_next = write_pointer + POINTER_BITS'(store);

  rpf_sync #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  assign read_seen = from_gray(read_gray_synced);
  assign used_after_store = {1'b0, write_pointer - read_seen} + (POINTER_BITS + 1)'(store);
  assign room_for_one = used_after_store < (POINTER_BITS + 1)'(DEPTH);
  assign room_for_two = used_after_store < (POINTER_BITS + 1)'(DEPTH - 1);

  always_ff @(posedge write_clk) begin
    ready_q <= ~write_block & (accept ? room_for_two : room_for_one);
    accepted <= accept;
    accepted_data <= in_data;

    if (store) begin
      entry[write_pointer[ADDRESS_BITS-1:0]] <= accepted_data;
    end

    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Read side
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_gray_synced;

  rpf_sync #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  assign out_valid = ~read_block & (read_gray != write_gray_synced);
  assign out_data = entry[read_pointer[ADDRESS_BITS-1:0]];
  assign read_next = read_pointer + POINTER_BITS'(out_pop & out_valid);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

endmodule
