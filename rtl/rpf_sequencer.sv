// Get generation for the page slots. An allocation arms its slot with 64 gets starting at the
// critical line; a slot whose critical get is still unsent wins the arbiter, the others share it
// round robin, so the critical get of a new miss reaches the get register in the cycle after C4.
// A get is sent only with a credit and never while a mode switch drains the ports.
module rpf_sequencer #(
  parameter int SLOTS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   scan_en,

  // allocation from the lookup
  input  logic                   alloc_valid,
  input  logic [4:0]             alloc_slot,
  input  logic [5:0]             alloc_line,
  input  logic [7:0]             alloc_node,
  input  logic [18:0]            alloc_rpage,
  input  logic [SLOTS-1:0][39:0] slot_page,

  // send control
  input  logic                   get_stop,
  input  logic [5:0]             credits,
  input  logic [3:0]             epoch,
  input  logic [12:0]            sequence_number,
  input  logic [31:0]            rkey,

  // get port
  output logic                   get_valid,
  output logic [127:0]           get_data,
  output logic                   get_sent
);

  logic [SLOTS-1:0][6:0]   left;
  logic [SLOTS-1:0][5:0]   next_line;
  logic [SLOTS-1:0][7:0]   slot_node;
  logic [SLOTS-1:0][18:0]  slot_rpage;
  logic [SLOTS-1:0]        remote_clock;
  logic [SLOTS-1:0]        alloc_onehot;
  logic [SLOTS-1:0]        critical;
  logic [SLOTS-1:0]        regular;
  logic [SLOTS-1:0]        regular_above;
  logic [4:0]              pointer;
  logic [4:0]              critical_index;
  logic                    critical_any;
  logic [4:0]              regular_index;
  logic                    regular_any;
  logic [4:0]              above_index;
  logic                    above_any;
  logic [4:0]              chosen;
  logic                    send;
  logic [SLOTS-1:0]        chosen_onehot;
  logic [5:0]              chosen_line;
  logic [7:0]              chosen_node;
  logic [18:0]             chosen_rpage;
  logic [39:0]             chosen_page;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_onehot[s] = alloc_valid & (alloc_slot == 5'(s));
      critical[s] = (left[s] == 7'd64);
      regular[s] = (left[s] != 7'd0) & ~critical[s];
      regular_above[s] = regular[s] & (5'(s) >= pointer);
    end
  end

  // Remote address of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : remote_store
    logic [7:0]  node;
    logic [18:0] rpage;

    rpf_clock_gate gate (
      .clk        (clk),
      .enable     (alloc_onehot[s]),
      .test_enable(scan_en),
      .gated_clk  (remote_clock[s])
    );

    always_ff @(posedge remote_clock[s]) begin
      node <= alloc_node;
      rpage <= alloc_rpage;
    end

    assign slot_node[s] = node;
    assign slot_rpage[s] = rpage;
  end

  // Arbiter: critical first, then round robin
  always_comb begin
    critical_index = '0;
    critical_any = 1'b0;
    regular_index = '0;
    regular_any = 1'b0;
    above_index = '0;
    above_any = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (critical[s]) begin
        critical_index = 5'(s);
        critical_any = 1'b1;
      end
      if (regular[s]) begin
        regular_index = 5'(s);
        regular_any = 1'b1;
      end
      if (regular_above[s]) begin
        above_index = 5'(s);
        above_any = 1'b1;
      end
    end
  end

  assign chosen = critical_any ? critical_index : (above_any ? above_index : regular_index);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      chosen_onehot[s] = (chosen == 5'(s));
    end
    chosen_line = '0;
    chosen_node = '0;
    chosen_rpage = '0;
    chosen_page = '0;
    for (int s = 0; s < SLOTS; s++) begin
      chosen_line = chosen_line | (next_line[s] & {6{chosen_onehot[s]}});
      chosen_node = chosen_node | (slot_node[s] & {8{chosen_onehot[s]}});
      chosen_rpage = chosen_rpage | (slot_rpage[s] & {19{chosen_onehot[s]}});
      chosen_page = chosen_page | (slot_page[s] & {40{chosen_onehot[s]}});
    end
  end
  // No get leaves in the cycle that ends with the core entering reset, so none is sent in reset
  // and the kept credit count and sequence number stay exact.
  assign send = ~rst & ~rst_next & ~get_stop & (credits != 6'd0) & (critical_any | regular_any);

  // Slot progress
  always_ff @(posedge clk) begin
    if (rst) begin
      left <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_onehot[s]) begin
          left[s] <= 7'd64;
          next_line[s] <= alloc_line;
        end else if (send && chosen_onehot[s]) begin
          left[s] <= left[s] - 7'd1;
          next_line[s] <= next_line[s] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (send && !critical_any) begin
      pointer <= (chosen == 5'(SLOTS - 1)) ? 5'd0 : chosen + 5'd1;
    end
  end

  // Get register. The data is taken in every cycle and only means something with get_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      get_valid <= 1'b0;
    end else begin
      get_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    get_data <= {epoch, chosen, chosen_line, critical_any, chosen_node, chosen_rpage, chosen_page, rkey,
                 sequence_number};
  end

  assign get_sent = send;

endmodule
