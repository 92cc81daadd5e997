// Retire engine: streams each completed page to the retire port and then asks the lookup to turn
// its entry local and free the slot. Two pages are open at once, each with a mask of the lines
// still to send; every cycle the older page sends its lowest line on a bank other than the
// fill's, else the younger one does, so the end of a page never waits on the fill's bank.
// The port is an output register with a one-entry skid buffer behind it.
module rpf_retire #(
  parameter int SLOTS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   scan_en,

  // completed pages
  input  logic [SLOTS-1:0]       complete,
  input  logic [SLOTS-1:0][39:0] slot_page,
  output logic                   take_valid,
  output logic [4:0]             take_slot,

  // staging
  input  logic                   write_valid,
  input  logic [2:0]             write_bank,
  output logic                   want,
  output logic [2:0]             bank,
  output logic                   read,
  output logic [7:0]             row,
  input  logic [511:0]           data,

  // mode switch
  input  logic                   pause,
  output logic                   idle,

  // retire port
  output logic                   ret_valid,
  input  logic                   ret_ready,
  output logic [45:0]            ret_addr,
  output logic                   ret_last,
  output logic [511:0]           ret_data,

  // turn to local
  output logic                   local_valid,
  output logic [4:0]             local_slot,
  output logic [39:0]            local_page,
  input  logic                   local_pop,

  output logic                   count_retire
);

  localparam int BANKS = SLOTS / 4;

  // Bank of line 0 of a slot, which is (slot * 64) mod B
  function automatic logic [2:0] slot_rest(input logic [4:0] slot);
    logic [2:0] rest;
    rest = '0;
    for (int s = 0; s < 32; s++) begin
      rest = rest | (3'((s * 64) % BANKS) & {3{slot == 5'(s)}});
    end
    return rest;
  endfunction

  // Bank of line class k (line mod B) of a slot whose line 0 is in bank rest
  function automatic logic [2:0] class_bank_of(input logic [2:0] rest, input int k);
    logic [3:0] sum;
    sum = {1'b0, rest} + 4'(k);
    if (sum >= 4'(BANKS)) begin
      return 3'(sum - 4'(BANKS));
    end
    return 3'(sum);
  endfunction

  // Row of the lowest line of a slot that lies in bank b
  function automatic logic [7:0] start_row(input logic [4:0] slot, input int b);
    logic [7:0] first;
    int         offset;
    first = '0;
    for (int s = 0; s < 32; s++) begin
      offset = (b + BANKS - (s * 64) % BANKS) % BANKS;
      first = first | (8'((s * 64 + offset) / BANKS) & {8{slot == 5'(s)}});
    end
    return first;
  endfunction

  // open pages
  logic [1:0]             open_valid;
  logic [1:0][4:0]        open_slot;
  logic [1:0][39:0]       open_page;
  logic [63:0]            open_left [2];
  logic [1:0][2:0]        open_rest;
  logic [7:0]             open_row [2][BANKS];
  logic [2:0]             class_bank [2][BANKS];
  logic [1:0][BANKS-1:0]  class_blocked;
  logic [63:0]            first_onehot [2];
  logic [1:0][BANKS-1:0]  class_hit;
  logic [1:0][BANKS-1:0]  bank_hit;
  logic [1:0][2:0]        page_bank;
  logic [1:0][7:0]        page_row;
  logic                   second_older;
  logic [63:0]            eligible [2];
  logic [1:0][5:0]        first_line;
  logic [1:0]             first_any;
  logic                   choose_second;
  logic [5:0]             line;
  logic [4:0]             slot;
  logic [63:0]            line_onehot;
  logic                   last;
  logic                   load;
  logic                   load_second;
  logic [4:0]             complete_index;
  logic                   complete_any;

  // output path
  logic                   r2_valid;
  logic [45:0]            r2_addr;
  logic                   r2_last;
  logic [4:0]             r2_slot;
  logic                   skid_valid;
  logic [45:0]            skid_addr;
  logic                   skid_last;
  logic [4:0]             skid_slot;
  logic [511:0]           skid_data;
  logic                   skid_load;
  logic [7:0]             skid_clock;
  logic [4:0]             out_slot;
  logic                   leaving;
  logic                   out_load;
  logic                   out_from_skid;
  logic                   out_from_read;
  logic                   space;

  // turn-to-local queue
  logic [3:0]             local_entry_valid;
  logic [3:0][4:0]        local_entry_slot;
  logic [3:0][39:0]       local_entry_page;
  logic [1:0]             local_head;
  logic [1:0]             local_tail;
  logic [2:0]             local_count;
  logic                   local_push;

  // Bank of each line class (line mod B) of the open pages
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < BANKS; k++) begin
        class_bank[c][k] = class_bank_of(open_rest[c], k);
        class_blocked[c][k] = write_valid & (class_bank[c][k] == write_bank);
      end
    end
  end

  // Lines on the fill's bank are skipped this cycle
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 64; l++) begin
        eligible[c][l] = open_valid[c] & open_left[c][l] & ~class_blocked[c][l % BANKS];
      end
      first_line[c] = '0;
      first_any[c] = 1'b0;
      for (int l = 63; l >= 0; l--) begin
        if (eligible[c][l]) begin
          first_line[c] = 6'(l);
          first_any[c] = 1'b1;
        end
      end
    end
  end

  // Bank and row of the candidate line. They come from the one-hot lowest line and the row
  // counters rather than from first_line, to keep the arithmetic off the bank address.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      first_onehot[c] = eligible[c] & (~eligible[c] + 64'd1);
      class_hit[c] = '0;
      for (int l = 0; l < 64; l++) begin
        class_hit[c][l % BANKS] = class_hit[c][l % BANKS] | first_onehot[c][l];
      end
      page_bank[c] = '0;
      page_row[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_hit[c][b] = 1'b0;
        for (int k = 0; k < BANKS; k++) begin
          bank_hit[c][b] = bank_hit[c][b] | (class_hit[c][k] & (class_bank[c][k] == 3'(b)));
        end
        page_bank[c] = page_bank[c] | (3'(b) & {3{bank_hit[c][b]}});
        page_row[c] = page_row[c] | (open_row[c][b] & {8{bank_hit[c][b]}});
      end
    end
  end

  assign choose_second = second_older ? first_any[1] : ~first_any[0];
  assign line = choose_second ? first_line[1] : first_line[0];
  assign slot = choose_second ? open_slot[1] : open_slot[0];

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      line_onehot[l] = (line == 6'(l));
    end
  end

  assign last = ((choose_second ? open_left[1] : open_left[0]) & ~line_onehot) == 64'd0;

  // Issue when the output path has room and the local queue can take a last line. A full
  // skid buffer withdraws the bank claim, so a stalled port leaves the banks to host reads.
  // ret_ready stays off the claim and the bank address, which costs one read slot when the
  // port resumes after a stall.
  assign leaving = ret_valid & ret_ready;
  assign space = ({1'b0, ret_valid} + {1'b0, skid_valid} + {1'b0, r2_valid}) <= {1'b0, leaving} + 2'd1;
  assign want = (first_any[0] | first_any[1]) & ~pause & (local_count <= 3'd1) & ~skid_valid;
  assign read = want & space;
  assign bank = choose_second ? page_bank[1] : page_bank[0];
  assign row = choose_second ? page_row[1] : page_row[0];

  // Open a completed page
  always_comb begin
    complete_index = '0;
    complete_any = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (complete[s]) begin
        complete_index = 5'(s);
        complete_any = 1'b1;
      end
    end
  end

  assign load = complete_any & ~(open_valid[0] & open_valid[1]);
  assign load_second = open_valid[0];
  assign take_valid = load;
  assign take_slot = complete_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= '0;
      second_older <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load && load_second == c[0]) begin
          open_valid[c] <= 1'b1;
          open_slot[c] <= complete_index;
          open_page[c] <= slot_page[complete_index];
          open_left[c] <= '1;
        end else if (read && choose_second == c[0]) begin
          open_left[c] <= open_left[c] & ~line_onehot;
          if (last) begin
            open_valid[c] <= 1'b0;
          end
        end
      end
      if (load) begin
        second_older <= load_second ? 1'b0 : open_valid[1];
      end
    end
  end

  // Row counters, one per open page and bank. A page sends the lines of each bank in
  // ascending order, because a bank is skipped whole, so each counter steps by one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (load && load_second == c[0]) begin
        open_rest[c] <= slot_rest(complete_index);
        for (int b = 0; b < BANKS; b++) begin
          open_row[c][b] <= start_row(complete_index, b);
        end
      end else if (read && choose_second == c[0]) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_hit[c][b]) begin
            open_row[c][b] <= open_row[c][b] + 8'd1;
          end
        end
      end
    end
  end

  // Read data arrives one cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      r2_addr <= {choose_second ? open_page[1] : open_page[0], line};
      r2_last <= last;
      r2_slot <= slot;
    end
  end

  // Port register and skid buffer
  assign skid_load = r2_valid & ret_valid & ~leaving & ~skid_valid |
                     r2_valid & skid_valid & leaving;

  // One clock gate for each 64-bit lane, so that each gated tree stays small
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rpf_clock_gate skid_gate (
      .clk        (clk),
      .enable     (skid_load),
      .test_enable(scan_en),
      .gated_clk  (skid_clock[lane])
    );

    always_ff @(posedge skid_clock[lane]) begin
      skid_data[lane*64 +: 64] <= data[lane*64 +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (!ret_valid || leaving) begin
      skid_valid <= skid_valid & r2_valid;
    end else if (r2_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Valid falls at the edge at which the core enters reset, so that no line is taken in reset
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      ret_valid <= 1'b0;
    end else if (!ret_valid || leaving) begin
      ret_valid <= skid_valid | r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_addr <= r2_addr;
      skid_last <= r2_last;
      skid_slot <= r2_slot;
    end
  end

  assign out_load = (~ret_valid | leaving) & (skid_valid | r2_valid);
  assign out_from_skid = out_load & skid_valid;
  assign out_from_read = out_load & ~skid_valid;

  always_ff @(posedge clk) begin
    if (out_load) begin
      ret_addr <= skid_valid ? skid_addr : r2_addr;
      ret_last <= skid_valid ? skid_last : r2_last;
      out_slot <= skid_valid ? skid_slot : r2_slot;
    end
  end

  // The wide data register is written as an AND-OR of its sources, which maps to one
  // complex gate per bit instead of a chain of enable and select muxes.
  always_ff @(posedge clk) begin
    ret_data <= (skid_data & {512{out_from_skid}}) | (data & {512{out_from_read}}) |
                (ret_data & {512{~out_load}});
  end

  assign idle = ~ret_valid & ~skid_valid & ~r2_valid;

  // Turn-to-local queue
  assign local_push = leaving & ret_last;
  assign count_retire = local_push;

  always_ff @(posedge clk) begin
    if (local_push) begin
      local_entry_slot[local_tail] <= out_slot;
      local_entry_page[local_tail] <= ret_addr[45:6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_entry_valid <= '0;
      local_head <= '0;
      local_tail <= '0;
      local_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (local_push && local_tail == 2'(i)) begin
          local_entry_valid[i] <= 1'b1;
        end else if (local_pop && local_head == 2'(i)) begin
          local_entry_valid[i] <= 1'b0;
        end
      end
      local_head <= local_head + {1'b0, local_pop};
      local_tail <= local_tail + {1'b0, local_push};
      local_count <= local_count + {2'd0, local_push} - {2'd0, local_pop};
    end
  end

  assign local_valid = local_entry_valid[local_head];
  assign local_slot = local_entry_slot[local_head];
  assign local_page = local_entry_page[local_head];

endmodule
