// Host port: request and snoop FIFOs from clk_host into clk_core and the response
// crossing back, each cleared when either side is in reset. A side that sees the
// other side's reset zeroes its pointers at once, but waits four cycles in its own
// reset, so that the other side blocks its reads before the pointers jump. After a
// host reset the ready outputs stay low until the core has acknowledged the flush.
module rpf_host_if (
  input  logic         clk_host,
  input  logic         clk_core,
  input  logic         host_rst,
  input  logic         core_rst,
  input  logic         core_block,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [95:0]  host_req_data,
  input  logic         host_snp_valid,
  output logic         host_snp_ready,
  input  logic [66:0]  host_snp_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [14:0]  host_rsp_tag,
  output logic [2:0]   host_rsp_status,
  output logic [511:0] host_rsp_data,

  output logic         req_valid,
  output logic [95:0]  req_data,
  input  logic         req_pop,
  output logic         snp_valid,
  output logic [66:0]  snp_data,
  input  logic         snp_pop,
  input  logic         rsp_write,
  input  logic [14:0]  rsp_tag,
  input  logic [2:0]   rsp_status,
  input  logic [511:0] rsp_data,
  output logic [6:0]   rsp_free,
  output logic         host_flush,
  input  logic         host_flush_ack
);

  // Resets across the domains
  logic       core_rst_at_host;
  logic       host_rst_at_core;
  logic [3:0] host_reset_age;
  logic [3:0] core_reset_age;
  logic       host_pointer_clear;
  logic       core_pointer_clear;

  rpf_sync core_reset_sync (
    .clk(clk_host),
    .d  (core_rst),
    .q  (core_rst_at_host)
  );

  rpf_sync host_reset_sync (
    .clk(clk_core),
    .d  (host_rst),
    .q  (host_rst_at_core)
  );

  always_ff @(posedge clk_host) begin
    host_reset_age <= {host_reset_age[2:0], host_rst};
  end

  always_ff @(posedge clk_core) begin
    core_reset_age <= {core_reset_age[2:0], core_rst};
  end

  assign host_pointer_clear = (host_rst & host_reset_age[3]) | core_rst_at_host;
  assign core_pointer_clear = (core_rst & core_reset_age[3]) | host_rst_at_core;

  // Flush handshake, core side
  logic flush_busy;

  always_ff @(posedge clk_core) begin
    if (host_flush) begin
      host_flush <= ~(host_flush_ack & ~host_rst_at_core);
    end else begin
      host_flush <= host_rst_at_core & ~host_flush_ack;
    end
    flush_busy <= host_rst_at_core | host_flush | host_flush_ack;
  end

  // Flush handshake, host side. The handshake counts as complete once it has been
  // seen busy and then idle, so a short host reset cannot skip it.
  logic flush_busy_at_host;
  logic flush_wait;
  logic flush_seen;

  rpf_sync flush_busy_sync (
    .clk(clk_host),
    .d  (flush_busy),
    .q  (flush_busy_at_host)
  );

  always_ff @(posedge clk_host) begin
    if (host_rst) begin
      flush_wait <= 1'b1;
      flush_seen <= flush_busy_at_host;
    end else begin
      if (flush_seen & ~flush_busy_at_host) begin
        flush_wait <= 1'b0;
      end
      flush_seen <= flush_seen | flush_busy_at_host;
    end
  end

  // Blocking conditions
  logic host_hold;
  logic port_hold;
  logic host_write_block;
  logic core_read_block;
  logic core_write_block;

  assign host_hold = host_rst | core_rst_at_host;
  assign port_hold = host_hold | core_block;
  assign host_write_block = host_hold | flush_wait;
  assign core_read_block = core_rst | host_rst_at_core;
  assign core_write_block = core_rst | host_rst_at_core | host_flush;

  // Request FIFO
  rpf_async_fifo #(.WIDTH(96), .ADDRESS_BITS(3)) request_fifo (
    .write_clk  (clk_host),
    .write_hold (port_hold),
    .write_block(host_write_block),
    .write_clear(host_pointer_clear),
    .in_valid   (host_req_valid),
    .in_ready   (host_req_ready),
    .in_data    (host_req_data),
    .read_clk   (clk_core),
    .read_block (core_read_block),
    .read_clear (core_pointer_clear),
    .out_valid  (req_valid),
    .out_data   (req_data),
    .out_pop    (req_pop)
  );

  // Snoop FIFO
  rpf_async_fifo #(.WIDTH(67), .ADDRESS_BITS(2)) snoop_fifo (
    .write_clk  (clk_host),
    .write_hold (port_hold),
    .write_block(host_write_block),
    .write_clear(host_pointer_clear),
    .in_valid   (host_snp_valid),
    .in_ready   (host_snp_ready),
    .in_data    (host_snp_data),
    .read_clk   (clk_core),
    .read_block (core_read_block),
    .read_clear (core_pointer_clear),
    .out_valid  (snp_valid),
    .out_data   (snp_data),
    .out_pop    (snp_pop)
  );

  // Response crossing and host output registers
  rpf_rsp_fifo response_fifo (
    .clk_core       (clk_core),
    .core_block     (core_write_block),
    .core_clear     (core_pointer_clear),
    .rsp_write      (rsp_write),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .rsp_free       (rsp_free),
    .clk_host       (clk_host),
    .host_block     (host_hold),
    .host_clear     (host_pointer_clear),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_status(host_rsp_status),
    .host_rsp_data  (host_rsp_data)
  );

endmodule
