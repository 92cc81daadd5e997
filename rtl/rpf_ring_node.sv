// Register ring node. Each command (header and data word) is held in a two-command
// buffer, and the command at its head is passed on, forwarded with one hop less, or
// carried out here and sent on with done set. Registers below 0x010 are local; the
// others are reached through a four-phase bridge into clk_core, whose core side
// reports its state in a two-bit Gray code so that either side can be reset alone.
module rpf_ring_node (
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        clk_core,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic        reg_done,
  input  logic [15:0] reg_read_data
);

  localparam logic [15:0] ID_VALUE = 16'h15a7;

  // Bridge states, Gray coded across the crossing
  localparam logic [1:0] BRIDGE_IDLE = 2'b00;
  localparam logic [1:0] BRIDGE_BUSY = 2'b01;
  localparam logic [1:0] BRIDGE_ACK = 2'b11;
  localparam logic [1:0] BRIDGE_RELEASE = 2'b10;

  // Node states
  localparam logic [1:0] NODE_IDLE = 2'd0;
  localparam logic [1:0] NODE_WAIT = 2'd1;
  localparam logic [1:0] NODE_DATA = 2'd2;

  // Sources of the data word
  localparam logic [1:0] FROM_COMMAND = 2'd0;
  localparam logic [1:0] FROM_LOCAL = 2'd1;
  localparam logic [1:0] FROM_CORE = 2'd2;

  // Arrival delay
  // Words wait four clk_ring cycles, one more than the ring reset synchronizer
  // takes to release, and are kept only if the reset seen then is low. A command
  // sent in the first cycle after rst_ring_n rises is then taken whole, whichever
  // edge the synchronizer releases on.
  logic [3:0]  arrival_valid;
  logic [15:0] arrival_data [4];
  logic        word_valid;
  logic [15:0] word_data;

  always_ff @(posedge clk_ring) begin
    arrival_valid <= {arrival_valid[2:0], ring_in_valid};
    arrival_data[0] <= ring_in_data;
    arrival_data[1] <= arrival_data[0];
    arrival_data[2] <= arrival_data[1];
    arrival_data[3] <= arrival_data[2];
  end

  assign word_valid = arrival_valid[3] & ~ring_rst;
  assign word_data = arrival_data[3];

  // Command buffer
  logic [15:0] slot_header [2];
  logic [15:0] slot_data [2];
  logic [1:0]  slot_full;
  logic        fill_index;
  logic        head_index;
  logic        expect_data;
  logic        dropping;
  logic        pop;

  // Framing follows every word on the ring, in reset too, so that a command cut by
  // a reset is dropped whole instead of its data word being read as a header.
  always_ff @(posedge clk_ring) begin
    if (arrival_valid[3]) begin
      expect_data <= ~expect_data;
    end else if (ring_rst) begin
      expect_data <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      slot_full <= '0;
      fill_index <= 1'b0;
      head_index <= 1'b0;
      dropping <= 1'b1;
    end else begin
      if (word_valid) begin
        if (!expect_data) begin
          dropping <= slot_full[fill_index];
        end else if (!dropping) begin
          slot_full[fill_index] <= 1'b1;
          fill_index <= ~fill_index;
        end
      end

      if (pop) begin
        slot_full[head_index] <= 1'b0;
        head_index <= ~head_index;
      end
    end

    // A full slot is never written, so the head slot holds still while it is served
    if (word_valid && !slot_full[fill_index]) begin
      if (expect_data) begin
        slot_data[fill_index] <= word_data;
      end else begin
        slot_header[fill_index] <= word_data;
      end
    end
  end

  // Head command
  logic [15:0] header;
  logic [15:0] command_data;
  logic        done;
  logic        write;
  logic [3:0]  hops;
  logic [9:0]  address;
  logic        target;
  logic        local_register;

  assign header = slot_header[head_index];
  assign command_data = slot_data[head_index];
  assign done = header[15];
  assign write = header[14];
  assign hops = header[13:10];
  assign address = header[9:0];
  assign target = ~done & (hops == 4'd0);
  assign local_register = address[9:4] == 6'd0;

  // Local registers
  logic [15:0] scratch;
  logic [15:0] local_value;

  always_comb begin
    case (address[3:0])
      4'h0: local_value = ID_VALUE;
      4'h1: local_value = scratch;
      default: local_value = '0;
    endcase
  end

  // Ring side of the bridge
  logic       request;
  logic [1:0] bridge_state_at_ring;
  logic [1:0] bridge_state;
  logic       bridge_idle;
  logic       bridge_ack;

  rpf_sync #(.WIDTH(2)) bridge_state_sync (
    .clk(clk_ring),
    .d  (bridge_state),
    .q  (bridge_state_at_ring)
  );

  assign bridge_idle = bridge_state_at_ring == BRIDGE_IDLE;
  assign bridge_ack = bridge_state_at_ring == BRIDGE_ACK;

  // Node sequencer. The command for the core is copied into the bridge registers and
  // kept through a ring reset, because the core side may sample it after the request
  // has been dropped by that reset.
  logic        bridge_write;
  logic [9:0]  bridge_address;
  logic [15:0] bridge_data;
  logic [1:0]  node_state;
  logic        out_valid;
  logic [1:0]  data_source;
  logic [15:0] core_value;

  assign pop = node_state == NODE_DATA;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      node_state <= NODE_IDLE;
      request <= 1'b0;
      scratch <= '0;
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= 1'b0;
      case (node_state)
        NODE_IDLE: begin
          if (slot_full[head_index]) begin
            if (!target) begin
              out_valid <= 1'b1;
              ring_out_data <= done ? header : {header[15:14], hops - 4'd1, address};
              data_source <= FROM_COMMAND;
              node_state <= NODE_DATA;
            end else if (local_register) begin
              if (write && address[3:0] == 4'h1) begin
                scratch <= command_data;
              end
              out_valid <= 1'b1;
              ring_out_data <= {1'b1, header[14:0]};
              data_source <= write ? FROM_COMMAND : FROM_LOCAL;
              node_state <= NODE_DATA;
            end else if (bridge_idle) begin
              request <= 1'b1;
              bridge_write <= write;
              bridge_address <= address;
              bridge_data <= command_data;
              node_state <= NODE_WAIT;
            end
          end
        end

        NODE_WAIT: begin
          if (bridge_ack) begin
            request <= 1'b0;
            out_valid <= 1'b1;
            ring_out_data <= {1'b1, header[14:0]};
            data_source <= write ? FROM_COMMAND : FROM_CORE;
            node_state <= NODE_DATA;
          end
        end

        default: begin
          out_valid <= 1'b1;
          case (data_source)
            FROM_LOCAL: ring_out_data <= local_value;
            FROM_CORE: ring_out_data <= core_value;
            default: ring_out_data <= command_data;
          endcase
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // The word register clears one edge after the reset takes effect, so the port is gated
  // with the reset itself and no word leaves a node in reset.
  assign ring_out_valid = out_valid & ~ring_rst;

  // Core side of the bridge
  logic       request_at_core;

  rpf_sync request_sync (
    .clk(clk_core),
    .d  (request),
    .q  (request_at_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      bridge_state <= BRIDGE_IDLE;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (request_at_core) begin
            reg_valid <= 1'b1;
            bridge_state <= BRIDGE_BUSY;
          end
        end
        BRIDGE_BUSY: begin
          if (reg_done) begin
            bridge_state <= BRIDGE_ACK;
          end
        end
        BRIDGE_ACK: begin
          if (!request_at_core) begin
            bridge_state <= BRIDGE_RELEASE;
          end
        end
        default: begin
          bridge_state <= BRIDGE_IDLE;
        end
      endcase
    end

    if (bridge_state == BRIDGE_IDLE && request_at_core) begin
      reg_write <= bridge_write;
      reg_address <= bridge_address;
      reg_write_data <= bridge_data;
    end

    if (bridge_state == BRIDGE_BUSY && reg_done) begin
      core_value <= reg_read_data;
    end
  end

endmodule
