// Isonoe-RPF remote page fetch engine
module isonoe_rpf #(
  parameter int SLOTS = 12
) (
  input  logic          clk_fast,
  input  logic          clk_slow,
  input  logic          clk_host,
  input  logic          clk_ring,
  input  logic          scan_clk,
  input  logic          rst_core_n,
  input  logic          rst_host_n,
  input  logic          rst_ring_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic [95:0]   host_req_data,
  input  logic          host_snp_valid,
  output logic          host_snp_ready,
  input  logic [66:0]   host_snp_data,
  output logic          host_rsp_valid,
  input  logic          host_rsp_ready,
  output logic [14:0]   host_rsp_tag,
  output logic [2:0]    host_rsp_status,
  output logic [511:0]  host_rsp_data,

  output logic          get_valid,
  output logic [127:0]  get_data,
  input  logic          get_credit,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [14:0]   fill_tag,
  input  logic [511:0]  fill_data,

  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [45:0]   ret_addr,
  output logic          ret_last,
  output logic [511:0]  ret_data,

  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Clocks and resets
  logic clk_core;
  logic select_slow;
  logic fast_on;
  logic slow_on;
  logic fast_on_core;
  logic slow_on_core;
  logic core_rst;
  logic core_rst_next;
  logic core_rst_host_block;
  logic host_rst;
  logic ring_rst;
  logic host_rst_core;
  logic ring_rst_core;

  rpf_clock_mux clock_mux (
    .clk_fast   (clk_fast),
    .clk_slow   (clk_slow),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .select_slow(select_slow),
    .clk_core   (clk_core),
    .fast_on    (fast_on),
    .slow_on    (slow_on)
  );

  rpf_core_reset core_reset_sync (
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_n_pin    (rst_core_n),
    .core_rst     (core_rst),
    .core_rst_next(core_rst_next),
    .host_block   (core_rst_host_block)
  );

  rpf_reset_sync host_reset_sync (.clk(clk_host), .rst_n_pin(rst_host_n), .rst(host_rst));
  rpf_reset_sync ring_reset_sync (.clk(clk_ring), .rst_n_pin(rst_ring_n), .rst(ring_rst));

  rpf_sync host_reset_seen (.clk(clk_core), .d(host_rst), .q(host_rst_core));
  rpf_sync ring_reset_seen (.clk(clk_core), .d(ring_rst), .q(ring_rst_core));
  rpf_sync fast_on_seen (.clk(clk_core), .d(fast_on), .q(fast_on_core));
  rpf_sync slow_on_seen (.clk(clk_core), .d(slow_on), .q(slow_on_core));

  // Host interface
  logic          req_valid;
  logic [95:0]   req_data;
  logic          req_pop;
  logic          snp_valid;
  logic [66:0]   snp_data;
  logic          snp_pop;
  logic          rsp_write;
  logic [14:0]   rsp_tag;
  logic [2:0]    rsp_status;
  logic [511:0]  rsp_data;
  logic [6:0]    rsp_free;
  logic          host_flush;
  logic          host_flush_ack;

  rpf_host_if host_if (
    .clk_host       (clk_host),
    .clk_core       (clk_core),
    .host_rst       (host_rst),
    .core_rst       (core_rst),
    .core_block     (core_rst_host_block),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_snp_valid (host_snp_valid),
    .host_snp_ready (host_snp_ready),
    .host_snp_data  (host_snp_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_status(host_rsp_status),
    .host_rsp_data  (host_rsp_data),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_pop        (req_pop),
    .snp_valid      (snp_valid),
    .snp_data       (snp_data),
    .snp_pop        (snp_pop),
    .rsp_write      (rsp_write),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .rsp_free       (rsp_free),
    .host_flush     (host_flush),
    .host_flush_ack (host_flush_ack)
  );

  // Register ring
  logic          reg_valid;
  logic          reg_write;
  logic [9:0]    reg_address;
  logic [15:0]   reg_write_data;
  logic          reg_done;
  logic [15:0]   reg_read_data;

  rpf_ring_node ring_node (
    .clk_ring      (clk_ring),
    .ring_rst      (ring_rst),
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_done      (reg_done),
    .reg_read_data (reg_read_data)
  );

  // Mode control and persistent registers
  logic          mode_write;
  logic [2:0]    mode_data;
  logic          get_sent;
  logic          fill_accept;
  logic          retire_idle;
  logic          get_stop;
  logic          retire_pause;
  logic          ports_quiet;
  logic [5:0]    credits;
  logic [3:0]    epoch;
  logic [12:0]   sequence_number;
  logic [15:0]   mode_status;

  rpf_mode_ctrl mode_ctrl (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .host_rst_seen  (host_rst_core),
    .ring_rst_seen  (ring_rst_core),
    .ctrl_write     (mode_write),
    .ctrl_data      (mode_data),
    .fast_on        (fast_on_core),
    .slow_on        (slow_on_core),
    .select_slow    (select_slow),
    .get_sent       (get_sent),
    .get_credit     (get_credit),
    .fill_accept    (fill_accept),
    .retire_idle    (retire_idle),
    .get_stop       (get_stop),
    .retire_pause   (retire_pause),
    .ports_quiet    (ports_quiet),
    .credits        (credits),
    .epoch          (epoch),
    .sequence_number(sequence_number),
    .status         (mode_status)
  );

  // Core registers
  logic [4:0]    slots_busy;
  logic [5:0]    wait_busy;
  logic [31:0]   rkey;
  logic          table_request;
  logic          table_write;
  logic [10:0]   table_index;
  logic [63:0]   table_write_data;
  logic          table_accept;
  logic          table_done;
  logic          table_refused;
  logic [63:0]   table_read_data;
  logic          count_miss;
  logic          count_fill;
  logic          count_retire;
  logic          count_drop;

  rpf_core_regs core_regs (
    .clk             (clk_core),
    .rst             (core_rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_done        (reg_done),
    .reg_read_data   (reg_read_data),
    .mode_write      (mode_write),
    .mode_data       (mode_data),
    .mode_status     (mode_status),
    .credits         (credits),
    .epoch           (epoch),
    .slots_busy      (slots_busy),
    .wait_busy       (wait_busy),
    .rkey            (rkey),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_write_data(table_write_data),
    .table_accept    (table_accept),
    .table_done      (table_done),
    .table_refused   (table_refused),
    .table_read_data (table_read_data),
    .count_miss      (count_miss),
    .count_fill      (count_fill),
    .count_retire    (count_retire),
    .count_drop      (count_drop)
  );

  // Lookup pipeline
  logic                   local_valid;
  logic [4:0]             local_slot;
  logic [39:0]            local_page;
  logic                   local_pop;
  logic [39:0]            compare_page;
  logic [SLOTS-1:0]       compare_match;
  logic                   slot_free_exists;
  logic [4:0]             slot_free_index;
  logic                   alloc_valid;
  logic [4:0]             alloc_slot;
  logic [39:0]            alloc_page;
  logic [5:0]             alloc_line;
  logic [7:0]             alloc_node;
  logic [18:0]            alloc_rpage;
  logic                   free_valid;
  logic [4:0]             free_slot;
  logic                   test_valid;
  logic                   miss_valid;
  logic [SLOTS-1:0]       test_match;
  logic [4:0]             test_slot;
  logic [5:0]             test_line;
  logic [63:0]            test_line_onehot;
  logic [14:0]            test_tag;
  logic [2:0]             reserve;
  logic [5:0]             wait_free;
  logic [3:0]             ready_free;
  logic [7:0]             order_match;
  logic [7:0]             order_insert_onehot;
  logic [3:0]             order_free;
  logic                   insert_valid;
  logic [1:0]             insert_kind;
  logic [14:0]            insert_tag;
  logic [39:0]            insert_page;
  logic [5:0]             insert_line;
  logic [7:0]             insert_node;
  logic [18:0]            insert_rpage;
  logic                   rehold_valid;
  logic [2:0]             rehold_index;
  logic                   done_valid;
  logic [2:0]             done_index;
  logic                   release_event;
  logic                   release_valid;
  logic [2:0]             release_index;
  logic [7:0]             release_older;
  logic [1:0]             release_kind;
  logic [14:0]            release_tag;
  logic [39:0]            release_page;
  logic [5:0]             release_line;
  logic [7:0]             release_node;
  logic [18:0]            release_rpage;
  logic                   release_take;
  logic                   response_valid;
  logic [14:0]            response_tag;
  logic [2:0]             response_status;
  logic [3:0]             response_free;

  rpf_lookup #(.SLOTS(SLOTS)) lookup (
    .clk                (clk_core),
    .rst                (core_rst),
    .flush              (host_flush),
    .flush_ack          (host_flush_ack),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_pop            (req_pop),
    .snp_valid          (snp_valid),
    .snp_data           (snp_data),
    .snp_pop            (snp_pop),
    .local_valid        (local_valid),
    .local_slot         (local_slot),
    .local_page         (local_page),
    .local_pop          (local_pop),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_accept       (table_accept),
    .table_done         (table_done),
    .table_refused      (table_refused),
    .table_read_data    (table_read_data),
    .compare_page       (compare_page),
    .compare_match      (compare_match),
    .slot_free_exists   (slot_free_exists),
    .slot_free_index    (slot_free_index),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_page         (alloc_page),
    .alloc_line         (alloc_line),
    .alloc_node         (alloc_node),
    .alloc_rpage        (alloc_rpage),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .test_valid         (test_valid),
    .miss_valid         (miss_valid),
    .test_match         (test_match),
    .test_slot          (test_slot),
    .test_line          (test_line),
    .test_line_onehot   (test_line_onehot),
    .test_tag           (test_tag),
    .reserve            (reserve),
    .wait_free          (wait_free),
    .ready_free         (ready_free),
    .order_match        (order_match),
    .order_insert_onehot(order_insert_onehot),
    .order_free         (order_free),
    .insert_valid       (insert_valid),
    .insert_kind        (insert_kind),
    .insert_tag         (insert_tag),
    .insert_page        (insert_page),
    .insert_line        (insert_line),
    .insert_node        (insert_node),
    .insert_rpage       (insert_rpage),
    .rehold_valid       (rehold_valid),
    .rehold_index       (rehold_index),
    .done_valid         (done_valid),
    .done_index         (done_index),
    .release_event      (release_event),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .release_older      (release_older),
    .release_kind       (release_kind),
    .release_tag        (release_tag),
    .release_page       (release_page),
    .release_line       (release_line),
    .release_node       (release_node),
    .release_rpage      (release_rpage),
    .release_take       (release_take),
    .response_valid     (response_valid),
    .response_tag       (response_tag),
    .response_status    (response_status),
    .response_free      (response_free),
    .count_miss         (count_miss)
  );

  // Held requests and snoops
  rpf_order order (
    .clk          (clk_core),
    .rst          (core_rst),
    .flush        (host_flush),
    .scan_en      (scan_en),
    .compare_page (compare_page),
    .compare_match(order_match),
    .insert_onehot(order_insert_onehot),
    .free_count   (order_free),
    .insert_valid (insert_valid),
    .insert_kind  (insert_kind),
    .insert_tag   (insert_tag),
    .insert_page  (insert_page),
    .insert_line  (insert_line),
    .insert_node  (insert_node),
    .insert_rpage (insert_rpage),
    .rehold_valid (rehold_valid),
    .rehold_index (rehold_index),
    .done_valid   (done_valid),
    .done_index   (done_index),
    .release_event(release_event),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_older(release_older),
    .release_kind (release_kind),
    .release_tag  (release_tag),
    .release_page (release_page),
    .release_line (release_line),
    .release_node (release_node),
    .release_rpage(release_rpage),
    .release_take (release_take)
  );

  // Scoreboard
  logic                   land_valid;
  logic [4:0]             land_slot;
  logic [5:0]             land_line;
  logic [SLOTS-1:0]       land_slot_onehot;
  logic [63:0]            land_line_onehot;
  logic                   read_valid;
  logic [4:0]             read_slot;
  logic [5:0]             read_line;
  logic [14:0]            read_tag;
  logic                   read_pop;
  logic [SLOTS-1:0]       complete;
  logic                   take_valid;
  logic [4:0]             take_slot;
  logic [SLOTS-1:0][39:0] slot_page;

  rpf_scoreboard #(.SLOTS(SLOTS)) scoreboard (
    .clk             (clk_core),
    .rst             (core_rst),
    .flush           (host_flush),
    .scan_en         (scan_en),
    .compare_page    (compare_page),
    .compare_match   (compare_match),
    .slot_free_exists(slot_free_exists),
    .slot_free_index (slot_free_index),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_page      (alloc_page),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .test_valid      (test_valid),
    .miss_valid      (miss_valid),
    .test_match      (test_match),
    .test_slot       (test_slot),
    .test_line       (test_line),
    .test_line_onehot(test_line_onehot),
    .test_tag        (test_tag),
    .reserve         (reserve),
    .fill_valid      (land_valid),
    .fill_slot       (land_slot),
    .fill_line       (land_line),
    .fill_slot_onehot(land_slot_onehot),
    .fill_line_onehot(land_line_onehot),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_line       (read_line),
    .read_tag        (read_tag),
    .read_pop        (read_pop),
    .complete        (complete),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .slot_page       (slot_page),
    .slots_busy      (slots_busy),
    .wait_busy       (wait_busy),
    .wait_free       (wait_free),
    .ready_free      (ready_free)
  );

  // Get sequencer
  rpf_sequencer #(.SLOTS(SLOTS)) sequencer (
    .clk            (clk_core),
    .rst            (core_rst),
    .rst_next       (core_rst_next),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_line     (alloc_line),
    .alloc_node     (alloc_node),
    .alloc_rpage    (alloc_rpage),
    .slot_page      (slot_page),
    .get_stop       (get_stop),
    .credits        (credits),
    .epoch          (epoch),
    .sequence_number(sequence_number),
    .rkey           (rkey),
    .get_valid      (get_valid),
    .get_data       (get_data),
    .get_sent       (get_sent)
  );

  // Staging buffer
  logic          write_valid;
  logic [2:0]    write_bank;
  logic          retire_want;
  logic [2:0]    retire_bank;
  logic          retire_read;
  logic [7:0]    retire_row;
  logic [511:0]  retire_data;
  logic          read_credit;
  logic          host_valid;
  logic [14:0]   host_tag;
  logic [511:0]  host_data;

  rpf_staging #(.SLOTS(SLOTS)) staging (
    .clk             (clk_core),
    .rst             (core_rst),
    .rst_next        (core_rst_next),
    .flush           (host_flush),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .ports_quiet     (ports_quiet),
    .epoch           (epoch),
    .fill_accept     (fill_accept),
    .fill_written    (count_fill),
    .fill_dropped    (count_drop),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .land_line       (land_line),
    .land_slot_onehot(land_slot_onehot),
    .land_line_onehot(land_line_onehot),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .retire_want     (retire_want),
    .retire_bank     (retire_bank),
    .retire_read     (retire_read),
    .retire_row      (retire_row),
    .retire_data     (retire_data),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_line       (read_line),
    .read_tag        (read_tag),
    .read_pop        (read_pop),
    .response_credit (read_credit),
    .host_valid      (host_valid),
    .host_tag        (host_tag),
    .host_data       (host_data)
  );

  // Retire engine
  rpf_retire #(.SLOTS(SLOTS)) retire (
    .clk         (clk_core),
    .rst         (core_rst),
    .rst_next    (core_rst_next),
    .scan_en     (scan_en),
    .complete    (complete),
    .slot_page   (slot_page),
    .take_valid  (take_valid),
    .take_slot   (take_slot),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .want        (retire_want),
    .bank        (retire_bank),
    .read        (retire_read),
    .row         (retire_row),
    .data        (retire_data),
    .pause       (retire_pause),
    .idle        (retire_idle),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_addr    (ret_addr),
    .ret_last    (ret_last),
    .ret_data    (ret_data),
    .local_valid (local_valid),
    .local_slot  (local_slot),
    .local_page  (local_page),
    .local_pop   (local_pop),
    .count_retire(count_retire)
  );

  // Response writer
  rpf_response response (
    .clk        (clk_core),
    .rst        (core_rst),
    .flush      (host_flush),
    .scan_en    (scan_en),
    .push_valid (response_valid),
    .push_tag   (response_tag),
    .push_status(response_status),
    .push_free  (response_free),
    .read_issue (read_pop),
    .read_credit(read_credit),
    .host_valid (host_valid),
    .host_tag   (host_tag),
    .host_data  (host_data),
    .rsp_free   (rsp_free),
    .rsp_write  (rsp_write),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .rsp_data   (rsp_data)
  );

endmodule
