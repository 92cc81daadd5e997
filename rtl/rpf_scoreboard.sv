// Slot page tags, line bitmaps, the 32-entry wait list and the queue of reads ready for staging.
// A read of a filling page is tested and set in one cycle: its slot match arrives one-hot from
// the lookup, the bitmap bit is an AND-OR select, a fill of the same line in that cycle counts as
// landed, and a missing line takes the wait entry prepared in the previous cycle. Waiting reads
// move to the ready queue once their line has landed.
module rpf_scoreboard #(
  parameter int SLOTS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  scan_en,

  // slot CAM
  input  logic [39:0]           compare_page,
  output logic [SLOTS-1:0]      compare_match,

  // free slot for a miss deciding this cycle
  output logic                  slot_free_exists,
  output logic [4:0]            slot_free_index,

  // allocation and release
  input  logic                  alloc_valid,
  input  logic [4:0]            alloc_slot,
  input  logic [39:0]           alloc_page,
  input  logic                  free_valid,
  input  logic [4:0]            free_slot,

  // test-and-set
  input  logic                  test_valid,
  input  logic                  miss_valid,
  input  logic [SLOTS-1:0]      test_match,
  input  logic [4:0]            test_slot,
  input  logic [5:0]            test_line,
  input  logic [63:0]           test_line_onehot,
  input  logic [14:0]           test_tag,
  input  logic [2:0]            reserve,

  // fill landing
  input  logic                  fill_valid,
  input  logic [4:0]            fill_slot,
  input  logic [5:0]            fill_line,
  input  logic [SLOTS-1:0]      fill_slot_onehot,
  input  logic [63:0]           fill_line_onehot,

  // reads ready for a staging read
  output logic                  read_valid,
  output logic [4:0]            read_slot,
  output logic [5:0]            read_line,
  output logic [14:0]           read_tag,
  input  logic                  read_pop,

  // retire
  output logic [SLOTS-1:0]      complete,
  input  logic                  take_valid,
  input  logic [4:0]            take_slot,

  // slot pages
  output logic [SLOTS-1:0][39:0] slot_page,

  // status
  output logic [4:0]            slots_busy,
  output logic [5:0]            wait_busy,
  output logic [5:0]            wait_free,
  output logic [3:0]            ready_free
);

  localparam int WAITS = 32;
  localparam int READY_DEPTH = 8;

  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        retiring;
  logic [SLOTS-1:0]        full;
  logic [SLOTS-1:0]        waiting;
  logic [SLOTS-1:0]        pending;
  logic [SLOTS-1:0][63:0]  bitmap;
  logic [SLOTS-1:0]        alloc_onehot;
  logic [SLOTS-1:0]        free_onehot;
  logic [SLOTS-1:0]        take_onehot;
  logic [SLOTS-1:0]        bitmap_enable;
  logic [SLOTS-1:0]        bitmap_clock;
  logic [SLOTS-1:0]        page_clock;
  logic [SLOTS-1:0]        slot_candidates;

  logic [WAITS-1:0]        wait_valid;
  logic [WAITS-1:0]        wait_landed;
  logic [WAITS-1:0][4:0]   wait_slot;
  logic [WAITS-1:0][5:0]   wait_line;
  logic [WAITS-1:0][14:0]  wait_tag;
  logic [WAITS-1:0]        wait_clock;
  logic [WAITS-1:0]        wait_set;
  logic [WAITS-1:0]        wait_move;
  logic [4:0]              wait_pointer;
  logic                    wait_pointer_valid;
  logic [4:0]              wait_next;
  logic                    wait_next_valid;
  logic [WAITS-1:0]        landed_entries;
  logic [WAITS-1:0]        move_onehot;
  logic [4:0]              move_slot;
  logic [5:0]              move_line;
  logic [14:0]             move_tag;
  logic                    move_any;
  logic                    move_valid;

  logic [READY_DEPTH-1:0]       ready_valid;
  logic [READY_DEPTH-1:0][4:0]  ready_slot;
  logic [READY_DEPTH-1:0][5:0]  ready_line;
  logic [READY_DEPTH-1:0][14:0] ready_tag;
  logic [READY_DEPTH-1:0]       ready_clock;
  logic [READY_DEPTH-1:0]       ready_load;
  logic [2:0]                   ready_head;
  logic [2:0]                   ready_tail;
  logic [3:0]                   ready_count;
  logic                         ready_push;
  logic [4:0]                   push_slot;
  logic [5:0]                   push_line;
  logic [14:0]                  push_tag;

  logic [SLOTS-1:0]        column;
  logic                    landed;
  logic                    bypass;
  logic                    hit;
  logic                    take_entry;
  logic [4:0]              slot_sum;
  logic [5:0]              wait_sum;

  // Slot decodes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_onehot[s] = alloc_valid & (alloc_slot == 5'(s));
      free_onehot[s] = free_valid & (free_slot == 5'(s));
      take_onehot[s] = take_valid & (take_slot == 5'(s));
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      retiring <= '0;
    end else begin
      slot_valid <= (slot_valid | alloc_onehot) & ~free_onehot;
      retiring <= (retiring | take_onehot) & ~free_onehot;
    end
  end

  // Slot pages
  for (genvar s = 0; s < SLOTS; s++) begin : page_store
    logic [39:0] page;

    rpf_clock_gate gate (
      .clk        (clk),
      .enable     (alloc_onehot[s]),
      .test_enable(scan_en),
      .gated_clk  (page_clock[s])
    );

    always_ff @(posedge page_clock[s]) begin
      page <= alloc_page;
    end

    assign slot_page[s] = page;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      compare_match[s] = slot_valid[s] & (slot_page[s] == compare_page);
    end
  end

  // Bitmaps, cleared when the slot frees
  for (genvar s = 0; s < SLOTS; s++) begin : bitmap_store
    assign bitmap_enable[s] = rst | free_onehot[s] | (fill_valid & fill_slot_onehot[s]);

    logic [63:0] bits;

    rpf_clock_gate gate (
      .clk        (clk),
      .enable     (bitmap_enable[s]),
      .test_enable(scan_en),
      .gated_clk  (bitmap_clock[s])
    );

    always_ff @(posedge bitmap_clock[s]) begin
      if (rst || free_onehot[s]) begin
        bits <= '0;
      end else begin
        bits <= bits | fill_line_onehot;
      end
    end

    assign bitmap[s] = bits;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      full[s] <= &bitmap[s];
    end
  end

  // Test-and-set
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      column[s] = |(bitmap[s] & test_line_onehot);
    end
  end

  assign landed = |(test_match & column);
  assign bypass = fill_valid & (|(test_match & fill_slot_onehot)) & (test_line == fill_line);
  assign hit = landed | bypass;
  assign take_entry = (test_valid & ~hit) | miss_valid;

  // Wait entry pointer, prepared a cycle ahead with the entry being taken masked out
  always_comb begin
    wait_next = '0;
    wait_next_valid = 1'b0;
    for (int e = WAITS - 1; e >= 0; e--) begin
      if (!wait_valid[e] && !(wait_pointer_valid && wait_pointer == 5'(e))) begin
        wait_next = 5'(e);
        wait_next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wait_pointer_valid <= 1'b0;
    end else if (take_entry || !wait_pointer_valid) begin
      wait_pointer <= wait_next;
      wait_pointer_valid <= wait_next_valid;
    end
  end

  // Landed entry to move to the ready queue, lowest first
  assign landed_entries = wait_valid & wait_landed;
  assign move_onehot = landed_entries & (~landed_entries + 1'b1);
  assign move_any = |landed_entries;
  assign move_valid = move_any & ~test_valid & (ready_free > {1'b0, reserve});

  always_comb begin
    move_slot = '0;
    move_line = '0;
    move_tag = '0;
    for (int e = 0; e < WAITS; e++) begin
      move_slot = move_slot | (wait_slot[e] & {5{move_onehot[e]}});
      move_line = move_line | (wait_line[e] & {6{move_onehot[e]}});
      move_tag = move_tag | (wait_tag[e] & {15{move_onehot[e]}});
    end
  end

  // Wait list
  always_comb begin
    for (int e = 0; e < WAITS; e++) begin
      wait_set[e] = take_entry & (wait_pointer == 5'(e));
      wait_move[e] = move_valid & move_onehot[e];
    end
  end

  for (genvar e = 0; e < WAITS; e++) begin : wait_entry
    logic [4:0]  slot;
    logic [5:0]  line;
    logic [14:0] tag;

    rpf_clock_gate gate (
      .clk        (clk),
      .enable     (wait_set[e]),
      .test_enable(scan_en),
      .gated_clk  (wait_clock[e])
    );

    always_ff @(posedge wait_clock[e]) begin
      slot <= miss_valid ? slot_free_index : test_slot;
      line <= test_line;
      tag <= test_tag;
    end

    assign wait_slot[e] = slot;
    assign wait_line[e] = line;
    assign wait_tag[e] = tag;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        wait_valid[e] <= 1'b0;
        wait_landed[e] <= 1'b0;
      end else if (wait_set[e]) begin
        wait_valid[e] <= 1'b1;
        wait_landed[e] <= 1'b0;
      end else if (wait_move[e]) begin
        wait_valid[e] <= 1'b0;
        wait_landed[e] <= 1'b0;
      end else if (fill_valid && wait_valid[e] && wait_slot[e] == fill_slot &&
                   wait_line[e] == fill_line) begin
        wait_landed[e] <= 1'b1;
      end
    end
  end

  // Ready queue
  assign ready_push = (test_valid & hit) | move_valid;
  assign push_slot = move_valid ? move_slot : test_slot;
  assign push_line = move_valid ? move_line : test_line;
  assign push_tag = move_valid ? move_tag : test_tag;

  for (genvar q = 0; q < READY_DEPTH; q++) begin : ready_entry
    assign ready_load[q] = ready_push & (ready_tail == 3'(q));

    logic [4:0]  slot;
    logic [5:0]  line;
    logic [14:0] tag;

    rpf_clock_gate gate (
      .clk        (clk),
      .enable     (ready_load[q]),
      .test_enable(scan_en),
      .gated_clk  (ready_clock[q])
    );

    always_ff @(posedge ready_clock[q]) begin
      slot <= push_slot;
      line <= push_line;
      tag <= push_tag;
    end

    assign ready_slot[q] = slot;
    assign ready_line[q] = line;
    assign ready_tag[q] = tag;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        ready_valid[q] <= 1'b0;
      end else if (ready_load[q]) begin
        ready_valid[q] <= 1'b1;
      end else if (read_pop && ready_head == 3'(q)) begin
        ready_valid[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ready_head <= '0;
      ready_tail <= '0;
      ready_count <= '0;
    end else begin
      ready_head <= ready_head + {2'd0, read_pop};
      ready_tail <= ready_tail + {2'd0, ready_push};
      ready_count <= ready_count + {3'd0, ready_push} - {3'd0, read_pop};
    end
  end

  assign read_valid = ready_valid[ready_head];
  assign read_slot = ready_slot[ready_head];
  assign read_line = ready_line[ready_head];
  assign read_tag = ready_tag[ready_head];
  assign ready_free = 4'(READY_DEPTH) - ready_count;

  // Per-slot read state
  always_ff @(posedge clk) begin
    waiting <= '0;
    pending <= '0;
    for (int e = 0; e < WAITS; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (wait_valid[e] && wait_slot[e] == 5'(s)) begin
          pending[s] <= 1'b1;
          if (!wait_landed[e]) begin
            waiting[s] <= 1'b1;
          end
        end
      end
    end
    for (int q = 0; q < READY_DEPTH; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (ready_valid[q] && ready_slot[q] == 5'(s)) begin
          pending[s] <= 1'b1;
        end
      end
    end
  end

  assign complete = slot_valid & full & ~waiting & ~retiring;

  // Free slot for the next miss; a slot with reads still queued stays out of use
  assign slot_candidates = ~slot_valid & ~pending & ~alloc_onehot;

  always_comb begin
    slot_free_index = '0;
    slot_free_exists = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_candidates[s]) begin
        slot_free_index = 5'(s);
        slot_free_exists = 1'b1;
      end
    end
  end

  // Status counts
  always_comb begin
    slot_sum = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_sum = slot_sum + {4'd0, slot_valid[s]};
    end
    wait_sum = '0;
    for (int e = 0; e < WAITS; e++) begin
      wait_sum = wait_sum + {5'd0, wait_valid[e]};
    end
  end

  always_ff @(posedge clk) begin
    slots_busy <= slot_sum;
    wait_busy <= wait_sum;
    wait_free <= 6'(WAITS) - wait_sum;
  end

endmodule
