// Response writer into the read data crossing. Line data from a staging read goes straight to
// the response register; answers without data wait in a small queue for a cycle with no line.
// A response is started only against space counted from rsp_free, less the responses started in
// the last four cycles, which the crossing may not yet show.
module rpf_response (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,
  input  logic          scan_en,

  // answers without data
  input  logic          push_valid,
  input  logic [14:0]   push_tag,
  input  logic [2:0]    push_status,
  output logic [3:0]    push_free,

  // line data from staging
  input  logic          read_issue,
  output logic          read_credit,
  input  logic          host_valid,
  input  logic [14:0]   host_tag,
  input  logic [511:0]  host_data,

  // read data crossing
  input  logic [6:0]    rsp_free,
  output logic          rsp_write,
  output logic [14:0]   rsp_tag,
  output logic [2:0]    rsp_status,
  output logic [511:0]  rsp_data
);

  localparam int DEPTH = 8;

  logic [17:0]            queue [DEPTH];
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             count;
  logic                   pop;
  logic [3:0]             read_history;
  logic [3:0]             pop_history;
  logic [3:0]             outstanding;
  logic [7:0]             data_clock;

  // Answer queue
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[tail] <= {push_tag, push_status};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + {2'd0, pop};
      tail <= tail + {2'd0, push_valid};
      count <= count + {3'd0, push_valid} - {3'd0, pop};
    end
  end

  assign push_free = 4'(DEPTH) - count;

  // Space not yet visible in rsp_free
  always_comb begin
    outstanding = '0;
    for (int i = 0; i < 4; i++) begin
      outstanding = outstanding + {3'd0, read_history[i]} + {3'd0, pop_history[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_history <= '0;
      pop_history <= '0;
    end else begin
      read_history <= {read_history[2:0], read_issue};
      pop_history <= {pop_history[2:0], pop};
    end
  end

  assign read_credit = rsp_free > {3'd0, outstanding};
  assign pop = (count != 4'd0) & ~host_valid & ~flush & (rsp_free > {3'd0, outstanding} + 7'd1);

  // Response register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rsp_write <= 1'b0;
    end else begin
      rsp_write <= host_valid | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (host_valid) begin
      rsp_tag <= host_tag;
      rsp_status <= 3'd0;
    end else if (pop) begin
      rsp_tag <= queue[head][17:3];
      rsp_status <= queue[head][2:0];
    end
  end

  // One clock gate for each 64-bit lane, so that each gated tree stays local
  // to the lane's crossing macro
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rpf_clock_gate data_gate (
      .clk        (clk),
      .enable     (host_valid),
      .test_enable(scan_en),
      .gated_clk  (data_clock[lane])
    );

    always_ff @(posedge data_clock[lane]) begin
      rsp_data[lane*64 +: 64] <= host_data[lane*64 +: 64];
    end
  end

endmodule
