// Core register decode for addresses 0x010 and above, on the ring node's register bus.
// Table accesses are operations of the lookup pipeline: TBL_CMD starts one and marks it busy,
// and any access to the TBL_* registers waits until the operation has finished.
module rpf_core_regs (
  input  logic        clk,
  input  logic        rst,

  // register bus from the ring node
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic        reg_done,
  output logic [15:0] reg_read_data,

  // mode control
  output logic        mode_write,
  output logic [2:0]  mode_data,
  input  logic [15:0] mode_status,
  input  logic [5:0]  credits,
  input  logic [3:0]  epoch,

  // status
  input  logic [4:0]  slots_busy,
  input  logic [5:0]  wait_busy,

  // get key
  output logic [31:0] rkey,

  // table operations
  output logic        table_request,
  output logic        table_write,
  output logic [10:0] table_index,
  output logic [63:0] table_write_data,
  input  logic        table_accept,
  input  logic        table_done,
  input  logic        table_refused,
  input  logic [63:0] table_read_data,

  // counters
  input  logic        count_miss,
  input  logic        count_fill,
  input  logic        count_retire,
  input  logic        count_drop
);

  logic        pending;
  logic        pending_write;
  logic [9:0]  pending_address;
  logic [15:0] pending_data;
  logic        table_busy;
  logic        table_refused_flag;
  logic [3:0]  count_events;
  logic [15:0] miss_count;
  logic [15:0] fill_count;
  logic [15:0] retire_count;
  logic [15:0] drop_count;
  logic        table_access;
  logic        perform;
  logic [15:0] read_value;

  // Access capture
  assign table_access = (pending_address[9:4] == 6'h02) & (pending_address[3:0] <= 4'h5);
  assign perform = pending & ~(table_access & (table_busy | table_request));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (reg_valid) begin
      pending <= 1'b1;
    end else if (perform) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      pending_write <= reg_write;
      pending_address <= reg_address;
      pending_data <= reg_write_data;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rkey <= 32'd0;
      table_index <= 11'd0;
      table_write_data <= 64'd0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_busy <= 1'b0;
      table_refused_flag <= 1'b0;
    end else begin
      if (perform && pending_write) begin
        case (pending_address)
          10'h012: rkey[15:0] <= pending_data;
          10'h013: rkey[31:16] <= pending_data;
          10'h020: table_index <= pending_data[10:0];
          10'h021: table_write_data[15:0] <= pending_data;
          10'h022: table_write_data[31:16] <= pending_data;
          10'h023: table_write_data[47:32] <= pending_data;
          10'h024: table_write_data[63:48] <= pending_data;
          default: ;
        endcase
      end
      if (perform && pending_write && pending_address == 10'h025 &&
          (pending_data[1:0] == 2'd1 || pending_data[1:0] == 2'd2)) begin
        table_request <= 1'b1;
        table_write <= pending_data[1];
        table_busy <= 1'b1;
      end else if (table_accept) begin
        table_request <= 1'b0;
      end
      if (table_done) begin
        table_busy <= 1'b0;
        if (table_write) begin
          table_refused_flag <= table_refused;
        end else begin
          table_write_data <= table_read_data;
        end
      end
    end
  end

  assign mode_write = perform & pending_write & (pending_address == 10'h010);
  assign mode_data = pending_data[2:0];

  // Counters, one cycle behind their events
  always_ff @(posedge clk) begin
    if (rst) begin
      count_events <= 4'd0;
      miss_count <= 16'd0;
      fill_count <= 16'd0;
      retire_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      count_events <= {count_miss, count_fill, count_retire, count_drop};
      miss_count <= miss_count + {15'd0, count_events[3]};
      fill_count <= fill_count + {15'd0, count_events[2]};
      retire_count <= retire_count + {15'd0, count_events[1]};
      drop_count <= drop_count + {15'd0, count_events[0]};
    end
  end

  // Read data
  always_comb begin
    case (pending_address)
      10'h011: read_value = mode_status;
      10'h012: read_value = rkey[15:0];
      10'h013: read_value = rkey[31:16];
      10'h014: read_value = {10'd0, credits};
      10'h015: read_value = {5'd0, wait_busy, slots_busy};
      10'h016: read_value = {12'd0, epoch};
      10'h020: read_value = {5'd0, table_index};
      10'h021: read_value = table_write_data[15:0];
      10'h022: read_value = table_write_data[31:16];
      10'h023: read_value = table_write_data[47:32];
      10'h024: read_value = table_write_data[63:48];
      10'h025: read_value = {table_busy, table_refused_flag, 14'd0};
      10'h030: read_value = miss_count;
      10'h031: read_value = fill_count;
      10'h032: read_value = retire_count;
      10'h033: read_value = drop_count;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= perform;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      reg_read_data <= pending_write ? 16'd0 : read_value;
    end
  end

endmodule
