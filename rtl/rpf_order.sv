// Requests and snoops held by the lookup: evictions and snoops of a filling page, misses that
// found no free slot, and every later request or snoop of a page that already has a held entry.
// Entries keep their arrival order in an age matrix. Whenever something that could release them
// happens (a page turns local, a slot becomes free, an entry completes) every entry is marked
// ready, and ready entries are replayed into the lookup oldest first. A replay that must wait
// again keeps its entry, so the order among the entries of one page never changes.
module rpf_order #(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  scan_en,

  // page compare
  input  logic [39:0]           compare_page,
  output logic [DEPTH-1:0]      compare_match,
  output logic [DEPTH-1:0]      insert_onehot,
  output logic [3:0]            free_count,

  // updates from the lookup
  input  logic                  insert_valid,
  input  logic [1:0]            insert_kind,
  input  logic [14:0]           insert_tag,
  input  logic [39:0]           insert_page,
  input  logic [5:0]            insert_line,
  input  logic [7:0]            insert_node,
  input  logic [18:0]           insert_rpage,
  input  logic                  rehold_valid,
  input  logic [2:0]            rehold_index,
  input  logic                  done_valid,
  input  logic [2:0]            done_index,
  input  logic                  release_event,

  // replay
  output logic                  release_valid,
  output logic [2:0]            release_index,
  output logic [DEPTH-1:0]      release_older,
  output logic [1:0]            release_kind,
  output logic [14:0]           release_tag,
  output logic [39:0]           release_page,
  output logic [5:0]            release_line,
  output logic [7:0]            release_node,
  output logic [18:0]           release_rpage,
  input  logic                  release_take
);

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0]             entry_ready;
  logic [DEPTH-1:0]             entry_issued;
  logic [DEPTH-1:0]             older [DEPTH];
  logic [DEPTH-1:0][1:0]        entry_kind;
  logic [DEPTH-1:0][14:0]       entry_tag;
  logic [DEPTH-1:0][39:0]       entry_page;
  logic [DEPTH-1:0][5:0]        entry_line;
  logic [DEPTH-1:0][7:0]        entry_node;
  logic [DEPTH-1:0][18:0]       entry_rpage;
  logic [DEPTH-1:0]             entry_clock;
  logic [DEPTH-1:0]             insert_at;
  logic [DEPTH-1:0]             entry_done;
  logic [DEPTH-1:0]             entry_live;
  logic [DEPTH-1:0]             candidate;
  logic [DEPTH-1:0]             oldest;
  logic                         event_any;
  logic                         event_last;
  logic [3:0]                   used;

  assign event_any = release_event | done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_last <= 1'b0;
    end else begin
      event_last <= event_any;
    end
  end

  // Page compare and the entry a new insert takes
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      compare_match[i] = entry_valid[i] & (entry_page[i] == compare_page);
    end
  end

  always_comb begin
    insert_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        insert_onehot = '0;
        insert_onehot[i] = 1'b1;
      end
    end
  end

  assign insert_at = insert_onehot & {DEPTH{insert_valid}};

  // Entry payloads
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic [1:0]  kind;
    logic [14:0] tag;
    logic [39:0] page;
    logic [5:0]  line;
    logic [7:0]  node;
    logic [18:0] rpage;

    rpf_clock_gate gate (
      .clk        (clk),
      .enable     (insert_at[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      kind <= insert_kind;
      tag <= insert_tag;
      page <= insert_page;
      line <= insert_line;
      node <= insert_node;
      rpage <= insert_rpage;
    end

    assign entry_kind[i] = kind;
    assign entry_tag[i] = tag;
    assign entry_page[i] = page;
    assign entry_line[i] = line;
    assign entry_node[i] = node;
    assign entry_rpage[i] = rpage;
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_issued <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (insert_at[i]) begin
          entry_valid[i] <= 1'b1;
          entry_ready[i] <= event_any | event_last;
          entry_issued[i] <= 1'b0;
        end else begin
          if (done_valid && done_index == 3'(i)) begin
            entry_valid[i] <= 1'b0;
          end
          if (event_any) begin
            entry_ready[i] <= 1'b1;
          end else if (release_take && release_index == 3'(i)) begin
            entry_ready[i] <= 1'b0;
          end
          if (release_take && release_index == 3'(i)) begin
            entry_issued[i] <= 1'b1;
          end else if ((rehold_valid && rehold_index == 3'(i)) || (done_valid && done_index == 3'(i))) begin
            entry_issued[i] <= 1'b0;
          end
        end
      end
    end
  end

  // Age matrix: older[i][j] means entry i arrived before entry j
  // A freed entry's row is cleared, since a replay's older mask is read from the
  // columns and a stale row would make the entry's next, younger occupant look
  // older than the entries that were waiting before it.
  assign entry_done = {DEPTH{done_valid}} & (DEPTH'(1) << done_index);
  assign entry_live = entry_valid & ~entry_done;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (insert_at[j]) begin
          older[i][j] <= entry_live[i] & (i != j);
        end else if (insert_at[i] || entry_done[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Oldest ready entry
  assign candidate = entry_valid & entry_ready & ~entry_issued;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (candidate[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    release_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (oldest[i]) begin
        release_index = 3'(i);
      end
    end
    release_older = '0;
    for (int j = 0; j < DEPTH; j++) begin
      for (int i = 0; i < DEPTH; i++) begin
        release_older[j] = release_older[j] | (older[j][i] & oldest[i]);
      end
      release_older[j] = release_older[j] & entry_live[j];
    end
  end

  assign release_valid = |candidate;

  always_comb begin
    release_kind = '0;
    release_tag = '0;
    release_page = '0;
    release_line = '0;
    release_node = '0;
    release_rpage = '0;
    for (int i = 0; i < DEPTH; i++) begin
      release_kind = release_kind | (entry_kind[i] & {2{oldest[i]}});
      release_tag = release_tag | (entry_tag[i] & {15{oldest[i]}});
      release_page = release_page | (entry_page[i] & {40{oldest[i]}});
      release_line = release_line | (entry_line[i] & {6{oldest[i]}});
      release_node = release_node | (entry_node[i] & {8{oldest[i]}});
      release_rpage = release_rpage | (entry_rpage[i] & {19{oldest[i]}});
    end
  end

  // Free entries
  always_comb begin
    used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      used = used + {3'd0, entry_valid[i]};
    end
  end

  assign free_count = 4'(DEPTH) - used;

endmodule
