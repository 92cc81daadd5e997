// Mode switch sequence, live clock select and the registers that only a full reset clears.
// A switch drains the get, fill and retire ports before the select moves, because clk_core
// stops while the mux changes over. The persistent registers (select, credits, epoch, get
// sequence, outstanding fills) are initialised only when all three resets are seen together.
module rpf_mode_ctrl (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        host_rst_seen,
  input  logic        ring_rst_seen,

  // MODE_CTRL writes
  input  logic        ctrl_write,
  input  logic [2:0]  ctrl_data,

  // clock mux status, synchronized into clk_core
  input  logic        fast_on,
  input  logic        slow_on,
  output logic        select_slow,

  // traffic
  input  logic        get_sent,
  input  logic        get_credit,
  input  logic        fill_accept,
  input  logic        retire_idle,

  output logic        get_stop,
  output logic        retire_pause,
  output logic        ports_quiet,
  output logic [5:0]  credits,
  output logic [3:0]  epoch,
  output logic [12:0] sequence_number,
  output logic [15:0] status
);

  localparam logic [2:0] RUNNING   = 3'd0;
  localparam logic [2:0] DRAINING  = 3'd1;
  localparam logic [2:0] DRAINED   = 3'd2;
  localparam logic [2:0] SWITCHING = 3'd3;
  localparam logic [2:0] HELD      = 3'd4;

  logic        full_reset;
  logic        core_rst_q;
  logic        full_during_reset;
  logic [2:0]  state;
  logic        target_slow;
  logic        refused;
  logic        present_slow;
  logic [7:0]  switch_count;
  logic [10:0] outstanding;
  logic        fill_accept_last;
  logic        credit_in;
  logic        start_request;
  logic        resume_request;
  logic        fills_done;
  logic        new_clock_running;

  assign full_reset = core_rst & host_rst_seen & ring_rst_seen;

  // End of a core reset alone
  always_ff @(posedge clk) begin
    core_rst_q <= core_rst;
    fill_accept_last <= fill_accept;
    if (!core_rst) begin
      full_during_reset <= 1'b0;
    end else if (full_reset) begin
      full_during_reset <= 1'b1;
    end
  end

  // Persistent counters
  assign credit_in = get_credit & (state != HELD);

  always_ff @(posedge clk) begin
    if (full_reset) begin
      credits <= 6'd32;
      epoch <= 4'd0;
      sequence_number <= 13'd0;
      outstanding <= 11'd0;
    end else begin
      credits <= credits + {5'd0, credit_in} - {5'd0, get_sent};
      sequence_number <= sequence_number + {12'd0, get_sent};
      outstanding <= outstanding + {10'd0, get_sent} - {10'd0, fill_accept_last};
      if (core_rst_q && !core_rst && !full_during_reset) begin
        epoch <= epoch + 4'd1;
      end
    end
  end

  // Switch sequence
  assign start_request = ctrl_write & ctrl_data[1];
  assign resume_request = ctrl_write & ~ctrl_data[1] & ctrl_data[2];
  assign fills_done = (outstanding == 11'd0) & (credits == 6'd32);
  assign new_clock_running = target_slow ? (slow_on & ~fast_on) : (fast_on & ~slow_on);

  // A core reset alone keeps a switch whose select has already moved, so the
  // ports stay quiet until software resumes under the neighbours' new clock.
  always_ff @(posedge clk) begin
    if (full_reset) begin
      state <= RUNNING;
      refused <= 1'b0;
    end else if (core_rst) begin
      refused <= 1'b0;
      if (state == SWITCHING && new_clock_running) begin
        state <= HELD;
      end else if (state != SWITCHING && state != HELD) begin
        state <= RUNNING;
      end
    end else begin
      case (state)
        RUNNING: begin
          if (start_request) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (fills_done && retire_idle) begin
            state <= DRAINED;
          end
        end
        DRAINED: begin
          state <= SWITCHING;
        end
        SWITCHING: begin
          if (new_clock_running) begin
            state <= HELD;
          end
        end
        default: begin
          if (resume_request) begin
            state <= RUNNING;
          end
        end
      endcase
      if (start_request) begin
        refused <= (state != RUNNING);
      end else if (resume_request) begin
        refused <= (state != HELD);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      target_slow <= select_slow;
    end else if (start_request && state == RUNNING) begin
      target_slow <= ctrl_data[0];
    end
  end

  // Live select and present mode
  always_ff @(posedge clk) begin
    if (full_reset) begin
      select_slow <= 1'b0;
      present_slow <= 1'b0;
      switch_count <= 8'd0;
    end else begin
      if (state == DRAINED && !core_rst) begin
        select_slow <= target_slow;
      end
      if (state != SWITCHING || new_clock_running) begin
        present_slow <= select_slow;
      end
      if (state == SWITCHING && new_clock_running) begin
        switch_count <= switch_count + 8'd1;
      end
    end
  end

  assign get_stop = (state != RUNNING);
  assign retire_pause = (state != RUNNING) & fills_done;
  assign ports_quiet = (state == DRAINED) | (state == SWITCHING) | (state == HELD);
  assign status = {switch_count, 3'd0, refused, state, present_slow};

endmodule
