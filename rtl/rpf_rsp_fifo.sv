// Response crossing from clk_core to clk_host: 64 entries of 512-bit data in eight
// two-clock register files, with tag and status in flops beside them. The core writes
// one entry per cycle and sees the free entries in rsp_free, counted against the
// synchronized host read pointer. The host side reads one entry ahead, and reads it
// again while the output register is stalled, because the register file holds its
// read data for one cycle only.
module rpf_rsp_fifo (
  input  logic         clk_core,
  input  logic         core_block,
  input  logic         core_clear,
  input  logic         rsp_write,
  input  logic [14:0]  rsp_tag,
  input  logic [2:0]   rsp_status,
  input  logic [511:0] rsp_data,
  output logic [6:0]   rsp_free,

  input  logic         clk_host,
  input  logic         host_block,
  input  logic         host_clear,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [14:0]  host_rsp_tag,
  output logic [2:0]   host_rsp_status,
  output logic [511:0] host_rsp_data
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Core side
  logic [17:0]  header [64];
  logic [6:0]   release_gray;
  logic         store;
  logic [6:0]   write_pointer;
  logic [6:0]   write_next;
  logic [6:0]   write_gray;
  logic [6:0]   release_gray_synced;
  logic [6:0]   release_seen;
  logic [6:0]   used_after_store;

  assign store = rsp_write & ~core_block;
  assign write_next = write_pointer + 7'(store);

  rpf_sync #(.WIDTH(7)) release_pointer_sync (
    .clk(clk_core),
    .d  (release_gray),
    .q  (release_gray_synced)
  );

  assign release_seen = from_gray(release_gray_synced);
  assign used_after_store = write_next - release_seen;

  always_ff @(posedge clk_core) begin
    if (store) begin
      header[write_pointer[5:0]] <= {rsp_tag, rsp_status};
    end

    if (core_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end

    if (core_block) begin
      rsp_free <= '0;
    end else begin
      rsp_free <= 7'd64 - used_after_store;
    end
  end

  // Data entries
  logic         read_enable;
  logic [5:0]   read_address;
  logic [511:0] read_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rpf_regfile_64x64 data_bank (
      .write_clk    (clk_core),
      .write_enable (store),
      .write_address(write_pointer[5:0]),
      .write_data   (rsp_data[64*bank +: 64]),
      .read_clk     (clk_host),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64*bank +: 64])
    );
  end

  // Host side read pipeline
  logic [6:0]   write_gray_synced;
  logic [6:0]   head;
  logic [6:0]   head_next;
  logic [6:0]   head_gray;
  logic         pending;
  logic [5:0]   pending_address;
  logic [6:0]   release_pointer;
  logic [6:0]   release_next;
  logic         available;
  logic         reread;
  logic         advance;
  logic         load;
  logic         output_valid;

  rpf_sync #(.WIDTH(7)) write_pointer_sync (
    .clk(clk_host),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  assign available = head_gray != write_gray_synced;
  assign reread = pending & output_valid & ~host_rsp_ready;
  assign advance = ~host_block & ~reread & available;
  assign load = ~host_block & pending & (~output_valid | host_rsp_ready);

  assign read_enable = ~host_block & (reread | available);
  assign read_address = reread ? pending_address : head[5:0];
  assign head_next = head + 7'(advance);
  assign release_next = release_pointer + 7'(load);

  always_ff @(posedge clk_host) begin
    if (host_clear) begin
      head <= '0;
      head_gray <= '0;
      release_pointer <= '0;
      release_gray <= '0;
    end else begin
      head <= head_next;
      head_gray <= to_gray(head_next);
      release_pointer <= release_next;
      release_gray <= to_gray(release_next);
    end

    pending <= read_enable;
    pending_address <= read_address;
  end

  // Output registers
  always_ff @(posedge clk_host) begin
    if (host_block) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (host_rsp_ready) begin
      output_valid <= 1'b0;
    end

    if (load) begin
      {host_rsp_tag, host_rsp_status} <= header[pending_address];
      host_rsp_data <= read_data;
    end
  end

  // Valid drops in the first cycle of a block, before the register clears
  assign host_rsp_valid = output_valid & ~host_block;

endmodule
