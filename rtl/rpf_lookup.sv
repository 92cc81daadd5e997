// Page table pipeline. C0 picks one operation (retire's turn to local, ring table access, replay
// of a held entry, snoop or request), C1 reads the table bank and compares the page with the
// slot tags and the held entries, C2 compares both ways on the table output, C3 decides and
// tests the scoreboard, and C4 writes the table, allocates the slot and answers.
// Every table write is a C4 operation, so a set read at C1 is brought up to date by forwarding
// the C4 write row into C2 and C3, and a C1 read that meets a C4 write to its bank waits a cycle.
// Slot matches are kept one-hot by forwarding the allocations and releases of older operations.
module rpf_lookup #(
  parameter int SLOTS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  output logic                  flush_ack,

  // request and snoop FIFOs
  input  logic                  req_valid,
  input  logic [95:0]           req_data,
  output logic                  req_pop,
  input  logic                  snp_valid,
  input  logic [66:0]           snp_data,
  output logic                  snp_pop,

  // turn to local from the retire
  input  logic                  local_valid,
  input  logic [4:0]            local_slot,
  input  logic [39:0]           local_page,
  output logic                  local_pop,

  // ring table access
  input  logic                  table_request,
  input  logic                  table_write,
  input  logic [10:0]           table_index,
  input  logic [63:0]           table_write_data,
  output logic                  table_accept,
  output logic                  table_done,
  output logic                  table_refused,
  output logic [63:0]           table_read_data,

  // scoreboard
  output logic [39:0]           compare_page,
  input  logic [SLOTS-1:0]      compare_match,
  input  logic                  slot_free_exists,
  input  logic [4:0]            slot_free_index,
  output logic                  alloc_valid,
  output logic [4:0]            alloc_slot,
  output logic [39:0]           alloc_page,
  output logic [5:0]            alloc_line,
  output logic [7:0]            alloc_node,
  output logic [18:0]           alloc_rpage,
  output logic                  free_valid,
  output logic [4:0]            free_slot,
  output logic                  test_valid,
  output logic                  miss_valid,
  output logic [SLOTS-1:0]      test_match,
  output logic [4:0]            test_slot,
  output logic [5:0]            test_line,
  output logic [63:0]           test_line_onehot,
  output logic [14:0]           test_tag,
  output logic [2:0]            reserve,
  input  logic [5:0]            wait_free,
  input  logic [3:0]            ready_free,

  // held entries
  input  logic [7:0]            order_match,
  input  logic [7:0]            order_insert_onehot,
  input  logic [3:0]            order_free,
  output logic                  insert_valid,
  output logic [1:0]            insert_kind,
  output logic [14:0]           insert_tag,
  output logic [39:0]           insert_page,
  output logic [5:0]            insert_line,
  output logic [7:0]            insert_node,
  output logic [18:0]           insert_rpage,
  output logic                  rehold_valid,
  output logic [2:0]            rehold_index,
  output logic                  done_valid,
  output logic [2:0]            done_index,
  output logic                  release_event,
  input  logic                  release_valid,
  input  logic [2:0]            release_index,
  input  logic [7:0]            release_older,
  input  logic [1:0]            release_kind,
  input  logic [14:0]           release_tag,
  input  logic [39:0]           release_page,
  input  logic [5:0]            release_line,
  input  logic [7:0]            release_node,
  input  logic [18:0]           release_rpage,
  output logic                  release_take,

  // answers without data
  output logic                  response_valid,
  output logic [14:0]           response_tag,
  output logic [2:0]            response_status,
  input  logic [3:0]            response_free,

  output logic                  count_miss
);

  localparam logic [2:0] READ   = 3'd0;
  localparam logic [2:0] EVICT  = 3'd1;
  localparam logic [2:0] SNOOP  = 3'd2;
  localparam logic [2:0] BAD    = 3'd3;
  localparam logic [2:0] LOCAL  = 3'd4;
  localparam logic [2:0] TREAD  = 3'd5;
  localparam logic [2:0] TWRITE = 3'd6;

  localparam logic [2:0] REDIRECT      = 3'd1;
  localparam logic [2:0] UNMAPPED      = 3'd2;
  localparam logic [2:0] BAD_REQUEST   = 3'd3;
  localparam logic [2:0] EVICT_DONE    = 3'd4;
  localparam logic [2:0] SNOOP_REMOTE  = 3'd5;
  localparam logic [2:0] SNOOP_LOCAL   = 3'd6;

  localparam logic [1:0] REMOTE  = 2'd1;
  localparam logic [1:0] FILLING = 2'd2;
  localparam logic [1:0] ISLOCAL = 2'd3;

  typedef struct packed {
    logic [2:0]  kind;
    logic [14:0] tag;
    logic [39:0] page;
    logic [5:0]  line;
    logic [7:0]  node;
    logic [18:0] rpage;
    logic        replay;
    logic [2:0]  index;
    logic [7:0]  older;
  } op_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [14:0] tag;
    logic [39:0] page;
    logic [5:0]  line;
    logic [7:0]  node;
    logic [18:0] rpage;
    logic [2:0]  index;
  } result_t;

  function automatic logic is_host(input logic [2:0] kind);
    return kind <= BAD;
  endfunction

  function automatic logic is_page_op(input logic [2:0] kind);
    return kind <= SNOOP;
  endfunction

  function automatic logic [SLOTS-1:0] slot_onehot(input logic [4:0] slot);
    logic [SLOTS-1:0] result;
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = (slot == 5'(s));
    end
    return result;
  endfunction

  // stage registers
  logic             c1_valid;
  op_t              c1;
  logic             c2_valid;
  op_t              c2;
  logic [SLOTS-1:0] c2_match;
  logic [7:0]       c2_order;
  logic             c2_ahead1;
  logic             c2_ahead2;
  logic             c3_valid;
  op_t              c3;
  logic [SLOTS-1:0] c3_match;
  logic [7:0]       c3_order;
  logic             c3_ahead1;
  logic [127:0]     c3_row;
  logic [1:0]       c3_way_match;
  logic [63:0]      c3_line_onehot;
  logic             c4_valid;
  result_t          c4;
  logic             c4_write;
  logic [127:0]     c4_row;
  logic             c4_way;
  logic             c4_alloc;
  logic [4:0]       c4_slot;
  logic [7:0]       c4_node;
  logic [18:0]      c4_rpage;
  logic             c4_insert;
  logic             c4_rehold;
  logic             c4_done;
  logic             c4_response;
  logic [2:0]       c4_status;
  logic             c4_table;
  logic             c4_refused;
  logic [63:0]      c4_entry;
  logic             prefer_snoop;
  logic             free_exists_last;
  logic             flush_last;

  // C4 effects seen by the younger stages
  logic             c4_act;
  logic             c4_write_act;
  logic             c4_alloc_act;
  logic [SLOTS-1:0] c4_alloc_onehot;
  logic [SLOTS-1:0] c4_free_onehot;
  logic             c4_insert_act;
  logic [7:0]       c4_done_onehot;
  logic [1:0]       c4_bank;
  logic [7:0]       c4_set;

  assign c4_act = c4_valid & ~(flush & is_host(c4.kind));
  assign c4_write_act = c4_act & c4_write;
  assign c4_alloc_act = c4_act & c4_alloc;
  assign c4_alloc_onehot = slot_onehot(c4_slot) & {SLOTS{c4_alloc_act}};
  assign c4_free_onehot = slot_onehot(c4.line[4:0]) & {SLOTS{c4_act & (c4.kind == LOCAL)}};
  assign c4_insert_act = c4_act & c4_insert;
  assign c4_bank = c4.page[1:0];
  assign c4_set = c4.page[9:2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      c4_done_onehot[i] = c4_act & c4_done & (c4.index == 3'(i));
    end
  end

  // C0: arbitration
  logic       c1_wait;
  logic       c1_advance;
  logic       table_bubble;
  logic       can_issue;
  logic [2:0] host_c13;
  logic [2:0] host_c14;
  logic       host_room;
  logic       new_room;
  logic       take_local;
  logic       take_table;
  logic       take_release;
  logic       take_snoop;
  logic       take_request;
  logic       issue;
  op_t        c0;
  op_t        request_op;
  op_t        snoop_op;
  logic [1:0] request_code;
  logic [51:0] request_address;
  logic       request_bad;
  logic [51:0] snoop_address;

  assign c1_wait = c1_valid & c4_write_act & (c4_bank == c1.page[1:0]);
  assign c1_advance = c1_valid & ~c1_wait;
  assign table_bubble = (c1_valid & (c1.kind >= TREAD)) | (c2_valid & (c2.kind >= TREAD));
  assign can_issue = ~c1_wait & ~table_bubble;

  assign host_c13 = {2'd0, c1_valid & is_host(c1.kind)} + {2'd0, c2_valid & is_host(c2.kind)} +
                    {2'd0, c3_valid & is_host(c3.kind)};
  assign host_c14 = host_c13 + {2'd0, c4_valid & is_host(c4.kind)};

  // Room for everything a host operation in flight could still need
  assign host_room = ~flush & ({1'b0, response_free} > {2'd0, host_c14}) &
                     (wait_free > {3'd0, host_c14}) & ({1'b0, ready_free} > {2'd0, host_c14});
  assign new_room = host_room & ({1'b0, order_free} > {2'd0, host_c14});
  assign reserve = host_c13 + 3'd1;

  assign take_local = can_issue & local_valid;
  assign take_table = can_issue & ~local_valid & table_request;
  assign take_release = can_issue & ~local_valid & ~table_request & host_room & release_valid;
  assign take_snoop = can_issue & ~local_valid & ~table_request & ~release_valid & new_room &
                      snp_valid & (prefer_snoop | ~req_valid);
  assign take_request = can_issue & ~local_valid & ~table_request & ~release_valid & new_room &
                        req_valid & ~(prefer_snoop & snp_valid);
  assign issue = take_local | take_table | take_release | take_snoop | take_request;

  assign local_pop = take_local;
  assign table_accept = take_table;
  assign release_take = take_release;
  assign snp_pop = take_snoop;
  assign req_pop = take_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_snoop <= 1'b0;
    end else if (take_snoop || take_request) begin
      prefer_snoop <= take_request;
    end
  end

  // Request and snoop decode
  assign request_code = req_data[95:94];
  assign request_address = req_data[78:27];
  assign request_bad = request_code[1] |
                       ((request_code == 2'd0) & (request_address[5:0] != 6'd0)) |
                       ((request_code == 2'd1) & (request_address[11:0] != 12'd0));
  assign snoop_address = snp_data[51:0];

  always_comb begin
    request_op = '0;
    request_op.kind = request_bad ? BAD : {2'd0, request_code[0]};
    request_op.tag = req_data[93:79];
    request_op.page = request_address[51:12];
    request_op.line = request_address[11:6];
    request_op.node = req_data[26:19];
    request_op.rpage = req_data[18:0];
    request_op.older = '1;

    snoop_op = '0;
    snoop_op.kind = (snoop_address[11:0] != 12'd0) ? BAD : SNOOP;
    snoop_op.tag = snp_data[66:52];
    snoop_op.page = snoop_address[51:12];
    snoop_op.line = snoop_address[11:6];
    snoop_op.older = '1;
  end

  always_comb begin
    c0 = request_op;
    if (take_local) begin
      c0 = '0;
      c0.kind = LOCAL;
      c0.page = local_page;
      c0.line = {1'b0, local_slot};
    end else if (take_table) begin
      c0 = '0;
      c0.kind = table_write ? TWRITE : TREAD;
      c0.page = {29'd0, table_index[0], table_index[8:1], table_index[10:9]};
    end else if (take_release) begin
      c0 = '0;
      c0.kind = {1'b0, release_kind};
      c0.tag = release_tag;
      c0.page = release_page;
      c0.line = release_line;
      c0.node = release_node;
      c0.rpage = release_rpage;
      c0.replay = 1'b1;
      c0.index = release_index;
      c0.older = release_older;
    end else if (take_snoop) begin
      c0 = snoop_op;
    end
  end

  // C1: table read, slot and held-entry compare
  logic             c1_same_c2;
  logic             c1_same_c3;
  logic             c1_same_c4;
  logic [SLOTS-1:0] c1_match;
  logic [7:0]       c1_order;
  logic [39:0]      present_page;
  logic             c3_table_write;

  assign c3_table_write = c3_valid & (c3.kind == TWRITE);
  assign compare_page = c3_table_write ? present_page : c1.page;

  assign c1_same_c2 = c2_valid & is_page_op(c1.kind) & is_page_op(c2.kind) & (c1.page == c2.page);
  assign c1_same_c3 = c3_valid & is_page_op(c1.kind) & is_page_op(c3.kind) & (c1.page == c3.page);
  assign c1_same_c4 = c4_valid & is_page_op(c1.kind) & is_page_op(c4.kind) & (c1.page == c4.page);

  assign c1_match = (compare_match | (c4_alloc_onehot & {SLOTS{c1_same_c4}})) & ~c4_free_onehot;
  assign c1_order = (order_match | (order_insert_onehot & {8{c1_same_c4 & c4_insert_act}})) & ~c4_done_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else if (issue) begin
      c1_valid <= 1'b1;
    end else if (c1_advance || (flush && is_host(c1.kind))) begin
      c1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      c1 <= c0;
    end
  end

  // Table banks, one port each, C4 writes first
  logic [3:0][127:0] bank_read;

  for (genvar b = 0; b < 4; b++) begin : table_bank
    logic bank_read_enable;
    logic bank_write_enable;

    assign bank_read_enable = c1_advance & (c1.page[1:0] == 2'(b));
    assign bank_write_enable = c4_write_act & (c4_bank == 2'(b));

    rpf_sram_256x128 table_ram (
      .clk       (clk),
      .enable    (bank_read_enable | bank_write_enable),
      .write     (bank_write_enable),
      .address   (bank_write_enable ? c4_set : c1.page[9:2]),
      .write_data(c4_row),
      .read_data (bank_read[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_advance & ~(flush & is_host(c1.kind));
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance) begin
      c2 <= c1;
      c2_match <= c1_match;
      c2_order <= c1_order;
      c2_ahead1 <= c1_same_c2;
      c2_ahead2 <= c1_same_c3;
    end
  end

  // C2: newest row and way compare
  logic [127:0]     c2_read;
  logic [127:0]     c2_row;
  logic [1:0]       c2_way_match;
  logic [SLOTS-1:0] c2_match_now;
  logic [7:0]       c2_order_now;
  logic [63:0]      c2_line_onehot;

  always_comb begin
    c2_read = '0;
    for (int b = 0; b < 4; b++) begin
      c2_read = c2_read | (bank_read[b] & {128{c2.page[1:0] == 2'(b)}});
    end
  end

  assign c2_row = (c4_write_act && c4_bank == c2.page[1:0] && c4_set == c2.page[9:2]) ? c4_row : c2_read;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      c2_way_match[w] = (c2_row[w*64+34 +: 30] == c2.page[39:10]) & (c2_row[w*64+32 +: 2] != 2'd0);
    end
    for (int l = 0; l < 64; l++) begin
      c2_line_onehot[l] = (c2.line == 6'(l));
    end
  end

  assign c2_match_now = (c2_match | (c4_alloc_onehot & {SLOTS{c2_ahead2}})) & ~c4_free_onehot;
  assign c2_order_now = (c2_order | (order_insert_onehot & {8{c2_ahead2 & c4_insert_act}})) & ~c4_done_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid & ~(flush & is_host(c2.kind));
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3 <= c2;
      c3_match <= c2_match_now;
      c3_order <= c2_order_now;
      c3_ahead1 <= c2_ahead1;
      c3_row <= c2_row;
      c3_way_match <= c2_way_match;
      c3_line_onehot <= c2_line_onehot;
    end
  end

  // C3: decide
  logic             c3_act;
  logic [127:0]     row;
  logic [SLOTS-1:0] match;
  logic             filling;
  logic             behind;
  logic             way;
  logic             way_hit;
  logic [63:0]      entry;
  logic [1:0]       state;
  logic             present_filling;
  logic             table_refuse;
  logic [4:0]       match_index;
  logic             hold;
  logic             miss;
  logic             write;
  logic [63:0]      new_entry;
  logic             response;
  logic [2:0]       status;

  assign c3_act = c3_valid & ~(flush & is_host(c3.kind));

  assign row = (c4_write_act && c4_bank == c3.page[1:0] && c4_set == c3.page[9:2]) ? c4_row : c3_row;
  assign match = (c3_match | (c4_alloc_onehot & {SLOTS{c3_ahead1}})) & ~c4_free_onehot;
  assign filling = |match;
  assign behind = (|(c3_order & c3.older & ~c4_done_onehot)) | (~c3.replay & c3_ahead1 & c4_insert_act);

  always_comb begin
    match_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (match[s]) begin
        match_index = match_index | 5'(s);
      end
    end
  end

  assign way = (c3.kind >= TREAD) ? c3.page[10] : ~c3_way_match[0];
  assign way_hit = |c3_way_match;
  assign entry = way ? row[127:64] : row[63:0];
  assign state = entry[33:32];
  assign present_page = {entry[63:34], c3.page[9:0]};
  assign present_filling = (state == FILLING) &
                           ((|compare_match) | (c4_alloc_act & (c4_bank == c3.page[1:0]) &
                                                (c4_set == c3.page[9:2]) & (c4_way == way)));

  always_comb begin
    hold = 1'b0;
    miss = 1'b0;
    write = 1'b0;
    new_entry = entry;
    response = 1'b0;
    status = REDIRECT;
    table_refuse = 1'b0;
    case (c3.kind)
      READ: begin
        if (behind) begin
          hold = 1'b1;
        end else if (!filling) begin
          if (!way_hit) begin
            response = 1'b1;
            status = UNMAPPED;
          end else if (state == ISLOCAL) begin
            response = 1'b1;
            status = REDIRECT;
          end else if (slot_free_exists) begin
            miss = 1'b1;
            write = 1'b1;
            new_entry[33:32] = FILLING;
            new_entry[31:27] = slot_free_index;
          end else begin
            hold = 1'b1;
          end
        end
      end
      EVICT: begin
        if (behind || filling) begin
          hold = 1'b1;
        end else if (way_hit) begin
          write = 1'b1;
          new_entry[33:32] = REMOTE;
          new_entry[31:27] = 5'd0;
          new_entry[26:19] = c3.node;
          new_entry[18:0] = c3.rpage;
          response = 1'b1;
          status = EVICT_DONE;
        end else begin
          response = 1'b1;
          status = UNMAPPED;
        end
      end
      SNOOP: begin
        if (behind || filling) begin
          hold = 1'b1;
        end else begin
          response = 1'b1;
          status = (way_hit && state == ISLOCAL) ? SNOOP_LOCAL : SNOOP_REMOTE;
        end
      end
      BAD: begin
        response = 1'b1;
        status = BAD_REQUEST;
      end
      LOCAL: begin
        if (way_hit) begin
          write = 1'b1;
          new_entry[33:32] = ISLOCAL;
        end
      end
      TWRITE: begin
        table_refuse = present_filling;
        write = ~present_filling;
        new_entry = table_write_data;
      end
      default: ;
    endcase
  end

  // Scoreboard test-and-set and the wait entry of a miss
  assign test_valid = c3_act & (c3.kind == READ) & ~behind & filling;
  assign miss_valid = c3_act & miss;
  assign test_match = match;
  assign test_slot = match_index;
  assign test_line = c3.line;
  assign test_line_onehot = c3_line_onehot;
  assign test_tag = c3.tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_act;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4.kind <= c3.kind;
      c4.tag <= c3.tag;
      c4.page <= c3.page;
      c4.line <= c3.line;
      c4.node <= c3.node;
      c4.rpage <= c3.rpage;
      c4.index <= c3.index;
      c4_write <= write;
      c4_row <= way ? {new_entry, row[63:0]} : {row[127:64], new_entry};
      c4_way <= way;
      c4_alloc <= miss;
      c4_slot <= slot_free_index;
      c4_node <= entry[26:19];
      c4_rpage <= entry[18:0];
      c4_insert <= hold & ~c3.replay;
      c4_rehold <= hold & c3.replay;
      c4_done <= ~hold & c3.replay;
      c4_response <= response;
      c4_status <= status;
      c4_table <= (c3.kind >= TREAD);
      c4_refused <= table_refuse;
      c4_entry <= entry;
    end
  end

  // C4: effects
  assign alloc_valid = c4_alloc_act;
  assign alloc_slot = c4_slot;
  assign alloc_page = c4.page;
  assign alloc_line = c4.line;
  assign alloc_node = c4_node;
  assign alloc_rpage = c4_rpage;
  assign count_miss = c4_alloc_act;

  assign free_valid = c4_act & (c4.kind == LOCAL);
  assign free_slot = c4.line[4:0];

  assign insert_valid = c4_insert_act;
  assign insert_kind = c4.kind[1:0];
  assign insert_tag = c4.tag;
  assign insert_page = c4.page;
  assign insert_line = c4.line;
  assign insert_node = c4.node;
  assign insert_rpage = c4.rpage;
  assign rehold_valid = c4_act & c4_rehold;
  assign rehold_index = c4.index;
  assign done_valid = c4_act & c4_done;
  assign done_index = c4.index;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_exists_last <= 1'b0;
    end else begin
      free_exists_last <= slot_free_exists;
    end
  end

  assign release_event = free_valid | (slot_free_exists & ~free_exists_last);

  assign response_valid = c4_act & c4_response;
  assign response_tag = c4.tag;
  assign response_status = c4_status;

  assign table_done = c4_act & c4_table;
  assign table_refused = c4_refused;
  assign table_read_data = c4_entry;

  // Host flush: every stage and queue drops host work while flush is high, so two cycles of it
  // leave nothing behind
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_last <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      flush_last <= flush;
      flush_ack <= flush & flush_last;
    end
  end

  // A slot match is never multi-hot
  always @(posedge clk) begin
    if (!rst && c3_valid) begin
      assert ((match & (match - 1'b1)) == '0);
    end
  end

endmodule
