`timescale 1ns/1ps

// Self-checking top-level testbench of isonoe_rpf
module isonoe_rpf_tb;
  import rpf_ref_pkg::*;

  localparam realtime DRIVE_NS = 0.1;
  localparam realtime SAMPLE_AHEAD_NS = 0.05;
  localparam logic [29:0] TAG_WAY0 = 30'h01A2_B3C4;
  localparam logic [29:0] TAG_WAY1 = 30'h02D4_E5F6;
  localparam logic [29:0] TAG_UNMAPPED = 30'h0F0F_0F0F;
  localparam int MIN_RESET_CYCLES = 32;
  localparam int MISS_TO_GET_LIMIT = 7;
  localparam int LINES_PER_KCYCLE_MIN = 995;

  // The host side passes rst_core_n through three flops of its own, so the last transfer may be
  // taken at the third clk_host edge after the fall, or the fourth if the first flop goes metastable
  localparam int CORE_RESET_LAST_ACCEPT_EDGE = 4;
  localparam int HOST_READY_CYCLES_MAX = 100;
  localparam int CORE_RESET_PORT_ROUNDS = 40;

  // The core enters reset at the third clk_core edge after the host side's third clk_host edge from
  // the fall. It leaves at the later of the fourth clk_core edge after the rise and the third after
  // the host side's third edge from the rise.
  localparam int CORE_RESET_HOST_EDGES = 3;
  localparam int CORE_RESET_CORE_EDGES = 3;
  localparam int CORE_RESET_EXIT_CORE_EDGES = 4;
  localparam int FILL_READY_RISE_CYCLES_MAX = 8;
  localparam int CORE_RESET_TRANSPORT_ROUNDS = 64;
  localparam int CORE_RESET_TRANSPORT_BACKLOG = 24;

  // The ring reset takes effect at the third clk_ring edge after rst_ring_n falls and ends at the third
  // after it rises
  localparam int RING_RESET_EDGES = 3;
  localparam int RING_RESET_PHASES = 10;
  localparam int RING_RESET_PASSES = 2;

  // Arrival of a new operation against the transfer of its page's last retire line, in host cycles
  localparam int HELD_REUSE_LEAD_FIRST = -3;
  localparam int HELD_REUSE_LEAD_LAST = 9;

  // Ports
  logic clk_fast;
  logic clk_slow;
  logic clk_host;
  logic clk_ring;
  logic scan_clk;
  logic rst_core_n;
  logic rst_host_n;
  logic rst_ring_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic host_req_valid;
  logic host_req_ready;
  logic [95:0] host_req_data;
  logic host_snp_valid;
  logic host_snp_ready;
  logic [66:0] host_snp_data;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [14:0] host_rsp_tag;
  logic [2:0] host_rsp_status;
  logic [511:0] host_rsp_data;
  logic get_valid;
  logic [127:0] get_data;
  logic get_credit;
  logic fill_valid;
  logic fill_ready;
  logic [14:0] fill_tag;
  logic [511:0] fill_data;
  logic ret_valid;
  logic ret_ready;
  logic [45:0] ret_addr;
  logic ret_last;
  logic [511:0] ret_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  isonoe_rpf dut (
    .clk_fast(clk_fast),
    .clk_slow(clk_slow),
    .clk_host(clk_host),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_data(host_req_data),
    .host_snp_valid(host_snp_valid),
    .host_snp_ready(host_snp_ready),
    .host_snp_data(host_snp_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_status(host_rsp_status),
    .host_rsp_data(host_rsp_data),
    .get_valid(get_valid),
    .get_data(get_data),
    .get_credit(get_credit),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_addr(ret_addr),
    .ret_last(ret_last),
    .ret_data(ret_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  rpf_model model;
  rpf_random rng;
  string test_name;
  string test_list[$];
  bit trace;
  bit trace_gets;

  // Clocks
  realtime fast_period_ns;
  realtime slow_period_ns;
  realtime host_period_ns;
  realtime ring_period_ns;
  realtime scan_period_ns;

  // Every other process starts after time 0, once the periods are set
  initial begin
    clk_fast = 0;
    clk_slow = 0;
    clk_host = 0;
    clk_ring = 0;
    scan_clk = 0;
    if (!$value$plusargs("period_ns=%f", fast_period_ns)) fast_period_ns = 1.111;
    slow_period_ns = 1.667;
    host_period_ns = 1.0;
    ring_period_ns = 10.0;
    scan_period_ns = 10.0;
    fork
      forever #(fast_period_ns / 2.0) clk_fast = ~clk_fast;
      begin
        #0.29;
        forever #(slow_period_ns / 2.0) clk_slow = ~clk_slow;
      end
      begin
        #0.13;
        forever #(host_period_ns / 2.0) clk_host = ~clk_host;
      end
      begin
        #1.7;
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #3.1;
        forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  // Bench state shared by the port processes and the tests
  bit ports_live;
  bit port_slow;
  longint core_cycle;
  longint host_cycle;
  longint ring_cycle;
  realtime core_edge_time;
  event core_sampled;
  event host_sampled;
  event ring_sampled;

  // random inputs on every port, before the first reset
  bit scramble;

  // reset windows in which the ports must be quiet
  bit core_reset_quiet;
  bit host_reset_quiet;
  bit ring_reset_quiet;
  longint fill_ready_free_until;
  bit fill_ready_exempt;
  bit expect_quiet;
  bit gets_forbidden;

  // transport
  typedef struct {
    logic [14:0] tag;
    logic [7:0] node;
    logic [18:0] rpage;
    logic [5:0] line;
    logic [39:0] page;
    longint born;
  } fill_item_t;

  fill_item_t transport_pool[$];
  longint credit_due[$];
  bit credit_stall;
  bit fill_stall;
  int credit_delay_min;
  int credit_delay_max;
  int fill_latency_min;
  int fill_latency_max;
  int fill_window;
  int fill_gap_percent;
  bit fill_presenting;
  fill_item_t fill_current;
  bit withheld[logic [45:0]];

  // DRAM controller
  bit dram_stall;
  int dram_ready_percent;
  bit dram_hold_enable;
  logic [39:0] dram_hold_page;
  bit dram_hold_reached;
  bit ret_waiting;
  logic [45:0] ret_held_addr;
  logic ret_held_last;
  logic [511:0] ret_held_data;

  // retire watch for tests that read pages as they retire
  bit retire_watch;
  logic [39:0] retire_started[$];
  logic [39:0] retire_finished[$];

  // core ports around a core reset
  typedef struct {
    realtime t;
    bit fill_valid;
    bit fill_ready;
    bit get_valid;
    bit gets_pending;
    bit ret_valid;
    bit ret_ready;
  } core_port_sample_t;

  typedef struct {
    bit fill_offered;
    bit gets_pending;
    bit retire_offered;
    realtime fill_last_ns;
    realtime get_last_ns;
    realtime retire_last_ns;
    realtime ready_ns;
    realtime entry_phase_ns;
  } core_reset_round_t;

  // ring port around a ring reset
  typedef struct {
    bit word_before_entry;
    bit word_at_entry;
    logic [15:0] entry_word;
  } ring_reset_round_t;

  // host
  typedef struct {
    logic [1:0] op;
    logic [51:0] addr;
    logic [7:0] node;
    logic [18:0] rpage;
    int delay;
  } host_op_t;

  host_op_t request_queue[$];
  host_op_t snoop_queue[$];
  bit req_presenting;
  bit snp_presenting;
  logic [95:0] req_current;
  logic [66:0] snp_current;
  longint last_request_cycle;
  longint last_snoop_cycle;
  bit tag_busy[32768];
  bit tag_random;
  int host_max_outstanding;
  int rsp_ready_percent;
  bit rsp_hold_low;
  bit req_ready_seen_low;
  realtime response_time[logic [14:0]];
  logic [14:0] last_accepted_tag;
  logic [14:0] last_snoop_tag;
  realtime last_accepted_time;
  realtime last_snoop_time;

  typedef enum int {OPERATION_SNOOP, OPERATION_EVICTION, OPERATION_READ} operation_kind_t;

  // ring
  logic [15:0] ring_tx[$];
  logic [15:0] ring_rx[$];
  bit ring_busy;
  bit ring_abort;
  logic [15:0] scratch_expected;
  logic [15:0] tbl_shadow[4];
  bit tbl_shadow_valid;

  // mode
  bit mode_slow_expected;
  int switches_expected;

  // figures
  longint count_gets;
  longint count_fills;
  longint count_rets;
  longint count_responses;
  bit measure_armed;
  bit measure_accepted;
  realtime measure_accept_time;
  longint measure_first_edge;
  int miss_to_get;

  // traffic generator
  logic [39:0] pool[$];
  bit traffic_on;
  int mix_hit;
  int mix_redirect;
  int mix_snoop;
  int mix_bad;
  int mix_evict_remote;
  int mix_evict_filling;
  int traffic_busy_limit;
  logic [26:0] mapping_counter;

  // Reporting

  function automatic void fail(string message);
    model.now = $realtime;
    model.fail(message);
  endfunction

  task automatic finish_run();
    $display("bench: %s", model.summary());
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  realtime watchdog_ns;

  initial begin
    #(0.02);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Core-side ports: the transport and the DRAM controller, on the clock the core runs from.
  // Inputs are driven just after an edge and everything is sampled just before the next one.

  task automatic core_drive();
    int pick;
    int due_index;
    if (scramble) begin
      get_credit = rng.chance(50);
      fill_valid = rng.chance(50);
      fill_tag = 15'(rng.next());
      for (int i = 0; i < 16; i++) fill_data[32*i +: 32] = rng.next();
      ret_ready = rng.chance(50);
      return;
    end
    get_credit = 0;
    due_index = -1;
    if (!credit_stall)
      foreach (credit_due[i])
        if (due_index < 0 && credit_due[i] <= core_cycle) due_index = i;
    if (due_index >= 0) begin
      credit_due.delete(due_index);
      get_credit = 1;
    end

    // With a window the transport holds that many fills and sends a random one of them, so the
    // order is mixed without leaving the fill port idle. A fill older than the maximum goes first.
    if (!fill_presenting && !fill_stall && transport_pool.size() > 0 && !rng.chance(fill_gap_percent)) begin
      int candidates[$];
      int forced;
      longint oldest;
      forced = -1;
      oldest = -1;
      foreach (transport_pool[i]) begin
        longint age;
        age = core_cycle - transport_pool[i].born;
        if (withheld.exists({transport_pool[i].page, transport_pool[i].line})) continue;
        if (age >= fill_latency_max && age > oldest) begin
          forced = i;
          oldest = age;
        end
        if (age >= fill_latency_min) candidates.push_back(i);
      end
      pick = -1;
      if (forced >= 0) pick = forced;
      else if (candidates.size() > 0 && (fill_window == 0 || transport_pool.size() >= fill_window))
        pick = candidates[rng.range(0, candidates.size() - 1)];
      if (pick >= 0) begin
        fill_current = transport_pool[pick];
        transport_pool.delete(pick);
        fill_presenting = 1;
      end
    end
    fill_valid = fill_presenting;
    if (fill_presenting) begin
      fill_tag = fill_current.tag;
      fill_data = line_data(fill_current.node, fill_current.rpage, fill_current.line);
    end

    ret_ready = !dram_stall && rng.chance(dram_ready_percent);
    if (dram_hold_enable && ret_valid && ret_last && ret_addr[45:6] == dram_hold_page) begin
      ret_ready = 0;
      dram_hold_reached = 1;
    end
  endtask

  task automatic core_sample();
    realtime t;
    t = $realtime + SAMPLE_AHEAD_NS;
    model.now = t;
    if (ports_live) begin
      if (get_valid) begin
        fill_item_t item;
        if (core_reset_quiet) fail("get_valid high in core reset");
        if (expect_quiet) fail("get_valid high while the core is drained or held");
        if (gets_forbidden) fail("get sent while a mode switch drains");
        if (trace && (get_data[112] || trace_gets)) $display("%0.3f get %0h credits %0d", t, get_data, model.credits);
        model.get_sent(get_data, t);
        count_gets++;
        item.tag = get_data[127:113];
        item.node = get_data[111:104];
        item.rpage = get_data[103:85];
        item.line = get_data[118:113];
        item.page = get_data[84:45];
        item.born = core_cycle;
        transport_pool.push_back(item);
        credit_due.push_back(core_cycle + rng.range(credit_delay_min, credit_delay_max));
        if (measure_accepted && measure_first_edge >= 0 && miss_to_get < 0 && get_data[112]) begin
          miss_to_get = int'(core_cycle - (measure_first_edge + 1));
          measure_armed = 0;
        end
      end
      if (get_credit) begin
        model.credit_returned(t);
        if (trace_gets) $display("%0.3f credit back, %0d held", t, model.credits);
      end
      if (fill_valid && fill_ready) begin
        if (core_reset_quiet) fail("fill accepted in core reset");
        if (expect_quiet) fail("fill accepted while the core is drained or held");
        model.fill_accepted(fill_tag, t);
        fill_presenting = 0;
        count_fills++;
      end
      if (!fill_ready && !fill_ready_exempt && !core_reset_quiet && core_cycle > fill_ready_free_until &&
          rst_core_n)
        fail("fill_ready low outside core reset and mode switch");
      if (core_reset_quiet && fill_ready) fail("fill_ready high in core reset");
      if (expect_quiet && fill_ready) fail("fill_ready high while the core is drained or held");

      if (ret_waiting && rst_core_n) begin
        if (!ret_valid) fail("ret_valid dropped before its transfer");
        else if (ret_addr !== ret_held_addr || ret_last !== ret_held_last || ret_data !== ret_held_data)
          fail("retire line changed before its transfer");
      end
      ret_waiting = 0;
      if (ret_valid) begin
        if (core_reset_quiet) fail("ret_valid high in core reset");
        if (expect_quiet) fail("ret_valid high while the core is drained or held");
        if (ret_ready) begin
          if (trace && ret_last) $display("%0.3f last retire line %0h", t, ret_addr);
          model.retire_accepted(ret_addr, ret_last, ret_data, t);
          count_rets++;
          if (retire_watch && ret_addr[5:0] == 0) retire_started.push_back(ret_addr[45:6]);
          if (retire_watch && ret_last) retire_finished.push_back(ret_addr[45:6]);
        end else begin
          ret_waiting = 1;
          ret_held_addr = ret_addr;
          ret_held_last = ret_last;
          ret_held_data = ret_data;
        end
      end
    end
    if (model.errors >= model.error_limit) finish_run();
    ->core_sampled;
  endtask

  initial begin : core_port
    realtime period;
    get_credit = 0;
    fill_valid = 0;
    fill_tag = '0;
    fill_data = '0;
    ret_ready = 0;
    #(0.02);
    forever begin
      if (port_slow) @(posedge clk_slow);
      else @(posedge clk_fast);
      period = port_slow ? slow_period_ns : fast_period_ns;
      core_cycle++;
      core_edge_time = $realtime;
      if (measure_accepted && measure_first_edge < 0 && core_edge_time > measure_accept_time)
        measure_first_edge = core_cycle;
      #(DRIVE_NS);
      core_drive();
      #(period - DRIVE_NS - SAMPLE_AHEAD_NS);
      core_sample();
    end
  end

  // Host port

  function automatic logic [14:0] allocate_tag();
    logic [14:0] tag;
    if (tag_random) begin
      do tag = 15'(rng.next());
      while (tag_busy[tag]);
    end else begin
      tag = 0;
      while (tag_busy[tag]) tag++;
    end
    tag_busy[tag] = 1;
    return tag;
  endfunction

  task automatic host_drive();
    if (scramble) begin
      host_req_valid = rng.chance(50);
      host_req_data = {rng.next(), rng.next(), rng.next()};
      host_snp_valid = rng.chance(50);
      host_snp_data = 67'({rng.next(), rng.next(), rng.next()});
      host_rsp_ready = rng.chance(50);
      return;
    end
    if (!req_presenting && request_queue.size() > 0 && model.outstanding.size() < host_max_outstanding &&
        host_cycle >= last_request_cycle + request_queue[0].delay) begin
      host_op_t op;
      op = request_queue.pop_front();
      req_current = request_pack(op.op, allocate_tag(), op.addr, op.node, op.rpage);
      req_presenting = 1;
    end
    host_req_valid = req_presenting;
    host_req_data = req_current;

    if (!snp_presenting && snoop_queue.size() > 0 && model.outstanding.size() < host_max_outstanding &&
        host_cycle >= last_snoop_cycle + snoop_queue[0].delay) begin
      host_op_t op;
      op = snoop_queue.pop_front();
      snp_current = snoop_pack(allocate_tag(), op.addr);
      snp_presenting = 1;
    end
    host_snp_valid = snp_presenting;
    host_snp_data = snp_current;

    host_rsp_ready = !rsp_hold_low && rng.chance(rsp_ready_percent);
  endtask

  task automatic host_sample();
    realtime t;
    t = $realtime + SAMPLE_AHEAD_NS;
    model.now = t;
    if (ports_live) begin
      if (!host_req_ready) req_ready_seen_low = 1;
      if ((core_reset_quiet || host_reset_quiet) && (host_req_ready || host_snp_ready))
        fail("host_req_ready or host_snp_ready high while the logic behind them is in reset");
      if (host_reset_quiet && host_rsp_valid) fail("host_rsp_valid high in host reset");
      if (host_req_valid && host_req_ready) begin
        if (trace) $display("%0.3f request op %0d tag %0h addr %0h", t, host_req_data[95:94], host_req_data[93:79],
                            host_req_data[78:27]);
        model.host_request(host_req_data, t);
        req_presenting = 0;
        last_request_cycle = host_cycle;
        last_accepted_tag = host_req_data[93:79];
        last_accepted_time = t;
        if (measure_armed && !measure_accepted) begin
          measure_accepted = 1;
          measure_accept_time = t;
        end
      end
      if (host_snp_valid && host_snp_ready) begin
        if (trace) $display("%0.3f snoop tag %0h addr %0h", t, host_snp_data[66:52], host_snp_data[51:0]);
        model.host_snoop(host_snp_data, t);
        snp_presenting = 0;
        last_snoop_tag = host_snp_data[66:52];
        last_snoop_time = t;
        last_snoop_cycle = host_cycle;
      end
      if (host_rsp_valid && host_rsp_ready) begin
        if (trace) $display("%0.3f response tag %0h status %0d data %0h", t, host_rsp_tag, host_rsp_status,
                            host_rsp_data[63:0]);
        model.host_response(host_rsp_tag, host_rsp_status, host_rsp_data, t);
        tag_busy[host_rsp_tag] = 0;
        response_time[host_rsp_tag] = t;
        count_responses++;
      end
    end
    ->host_sampled;
  endtask

  initial begin : host_port
    host_req_valid = 0;
    host_req_data = '0;
    host_snp_valid = 0;
    host_snp_data = '0;
    host_rsp_ready = 0;
    #(0.02);
    forever begin
      @(posedge clk_host);
      host_cycle++;
      #(DRIVE_NS);
      host_drive();
      #(host_period_ns - DRIVE_NS - SAMPLE_AHEAD_NS);
      host_sample();
    end
  end

  // Ring port

  initial begin : ring_port
    ring_in_valid = 0;
    ring_in_data = '0;
    #(0.02);
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      #(1.0);
      if (scramble) begin
        ring_in_valid = rng.chance(50);
        ring_in_data = 16'(rng.next());
      end else if (ring_tx.size() > 0) begin
        ring_in_valid = 1;
        ring_in_data = ring_tx.pop_front();
        if (trace) $display("%0.3f ring in  %04h", $realtime, ring_in_data);
      end else begin
        ring_in_valid = 0;
      end
      #(ring_period_ns - 1.5);
      if (ports_live && ring_out_valid) begin
        if (ring_reset_quiet) fail("ring_out_valid high in ring reset");
        if (trace) $display("%0.3f ring out %04h", $realtime, ring_out_data);
        ring_rx.push_back(ring_out_data);
      end
      ->ring_sampled;
    end
  end

  // Test program. Its tasks live in a class so that Verilator keeps each as one routine
  // instead of copying it into every caller.
  class bench_program;

    // Waiting

    task wait_core(int cycles);
      repeat (cycles) @(core_sampled);
    endtask

    task wait_host(int cycles);
      repeat (cycles) @(host_sampled);
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(ring_sampled);
    endtask

    function bit host_idle();
      return request_queue.size() == 0 && snoop_queue.size() == 0 && !req_presenting && !snp_presenting &&
             model.outstanding.size() == 0;
    endfunction

    function bit bench_quiet();
      return host_idle() && model.active_fetches() == 0 && transport_pool.size() == 0 && credit_due.size() == 0 &&
             !fill_presenting && !ret_valid;
    endfunction

    task wait_responses(realtime limit_ns, string what);
      realtime deadline;
      deadline = $realtime + limit_ns;
      while (!host_idle() && $realtime < deadline) @(host_sampled);
      if (!host_idle())
        fail($sformatf("%s: %0d requests still unanswered", what, model.outstanding.size()));
    endtask

    task wait_quiet(realtime limit_ns, string what);
      realtime deadline;
      deadline = $realtime + limit_ns;
      while (!bench_quiet() && $realtime < deadline) @(core_sampled);
      if (!bench_quiet())
        fail($sformatf("%s: not quiet (%0d unanswered, %0d pages filling, transport holds %0d fills, %0d credits)",
                       what, model.outstanding.size(), model.active_fetches(), transport_pool.size(),
                       credit_due.size()));
    endtask

    task wait_accepted(realtime limit_ns);
      realtime deadline;
      deadline = $realtime + limit_ns;
      while ((request_queue.size() > 0 || req_presenting) && $realtime < deadline) @(host_sampled);
      if (request_queue.size() > 0 || req_presenting) fail("request not accepted in time");
    endtask

    // Host operations

    function logic [51:0] line_address(logic [39:0] page, int line);
      return {page, 6'(line), 6'd0};
    endfunction

    function void new_mapping(output logic [7:0] node, output logic [18:0] rpage);
      mapping_counter = mapping_counter + 27'h12_3457;
      {node, rpage} = mapping_counter;
    endfunction

    function void host_read(logic [39:0] page, int line, int delay = 0);
      host_op_t op;
      op.op = OP_READ;
      op.addr = line_address(page, line);
      op.node = 8'(rng.next());
      op.rpage = 19'(rng.next());
      op.delay = delay;
      request_queue.push_back(op);
    endfunction

    function void host_evict(logic [39:0] page, int delay = 0);
      host_op_t op;
      op.op = OP_EVICT;
      op.addr = line_address(page, 0);
      new_mapping(op.node, op.rpage);
      op.delay = delay;
      request_queue.push_back(op);
    endfunction

    function void host_raw(logic [1:0] opcode, logic [51:0] addr, int delay = 0);
      host_op_t op;
      op.op = opcode;
      op.addr = addr;
      op.node = 8'(rng.next());
      op.rpage = 19'(rng.next());
      op.delay = delay;
      request_queue.push_back(op);
    endfunction

    // A snoop names a page; any of the low 12 address bits set makes it a bad request
    function void host_snoop(logic [39:0] page, logic [11:0] offset = '0, int delay = 0);
      host_op_t op;
      op.op = 0;
      op.addr = {page, offset};
      op.node = 0;
      op.rpage = 0;
      op.delay = delay;
      snoop_queue.push_back(op);
    endfunction

    function void free_discarded_tags();
      for (int i = 0; i < 32768; i++) tag_busy[i] = 0;
      if (req_presenting) tag_busy[req_current[93:79]] = 1;
      if (snp_presenting) tag_busy[snp_current[66:52]] = 1;
    endfunction

    // Ring access

    task ring_exchange(input logic [15:0] header, input logic [15:0] data, input bit loss_ok,
                                 output logic [15:0] header_back, output logic [15:0] data_back, output bit ok);
      longint deadline;
      while (ring_busy) @(ring_sampled);
      ring_busy = 1;
      ring_abort = 0;
      if (ring_rx.size() > 0) begin
        fail($sformatf("ring word %04h arrived with no command in flight", ring_rx[0]));
        ring_rx.delete();
      end
      ring_tx.push_back(header);
      ring_tx.push_back(data);
      deadline = ring_cycle + (loss_ok ? 200 : 1000);
      while (ring_rx.size() < 2 && ring_cycle < deadline && !ring_abort) @(ring_sampled);
      ok = ring_rx.size() >= 2;
      header_back = '0;
      data_back = '0;
      if (ok) begin
        header_back = ring_rx.pop_front();
        data_back = ring_rx.pop_front();
      end else if (!loss_ok) begin
        fail($sformatf("ring command %04h got no answer", header));
      end
      ring_busy = 0;
    endtask

    // Several words in consecutive cycles, and the words that come back
    task ring_burst(input logic [15:0] words[$], input int count, output logic [15:0] back[$]);
      longint deadline;
      while (ring_busy) @(ring_sampled);
      ring_busy = 1;
      ring_abort = 0;
      foreach (words[i]) ring_tx.push_back(words[i]);
      deadline = ring_cycle + 1000;
      while (ring_rx.size() < count && ring_cycle < deadline) @(ring_sampled);
      wait_ring(4);
      back = ring_rx;
      ring_rx.delete();
      ring_busy = 0;
    endtask

    task ring_command(input bit write, input logic [9:0] addr, input logic [15:0] data,
                                output logic [15:0] result, output bit ok, input int hops = 0, input bit loss_ok = 0);
      logic [15:0] header;
      logic [15:0] header_back;
      logic [15:0] expected_header;
      header = {1'b0, write, 4'(hops), addr};
      ring_exchange(header, data, loss_ok, header_back, result, ok);
      if (!ok) return;
      if (hops == 0) expected_header = {1'b1, write, 4'd0, addr};
      else expected_header = {1'b0, write, 4'(hops - 1), addr};
      if (header_back !== expected_header)
        fail($sformatf("ring header back %04h, expected %04h", header_back, expected_header));
      if ((write || hops > 0) && result !== data)
        fail($sformatf("ring data word changed from %04h to %04h on a write or forwarded command", data, result));
    endtask

    task reg_read(input logic [9:0] addr, output logic [15:0] value);
      bit ok;
      ring_command(0, addr, 16'hDEAD, value, ok);
    endtask

    task reg_write(input logic [9:0] addr, input logic [15:0] value);
      logic [15:0] result;
      bit ok;
      ring_command(1, addr, value, result, ok);
    endtask

    task expect_reg(input logic [9:0] addr, input logic [15:0] expected, input string name,
                              input logic [15:0] mask = 16'hFFFF);
      logic [15:0] value;
      reg_read(addr, value);
      if (((value ^ expected) & mask) != 0)
        fail($sformatf("register %s (%03h) reads %04h, expected %04h mask %04h", name, addr, value, expected, mask));
    endtask

    task read_mode_status(output int state, output bit mode, output bit refused, output int count);
      logic [15:0] value;
      reg_read(REG_MODE_STATUS, value);
      mode = value[0];
      state = value[3:1];
      refused = value[4];
      count = value[15:8];
    endtask

    task tbl_wait_idle(output logic [15:0] command);
      int polls;
      polls = 0;
      do begin
        reg_read(REG_TBL_CMD, command);
        polls++;
      end while (command[15] && polls < 50);
      if (command[15]) fail("TBL_CMD stays busy");
    endtask

    task tbl_write(input int index, input logic [63:0] entry, input bit verify);
      logic [15:0] command;
      bit refused;
      reg_write(REG_TBL_INDEX, 16'(index));
      for (int word = 0; word < 4; word++)
        if (!tbl_shadow_valid || tbl_shadow[word] != entry[16*word +: 16]) begin
          reg_write(10'(REG_TBL_DATA0 + word), entry[16*word +: 16]);
          tbl_shadow[word] = entry[16*word +: 16];
        end
      tbl_shadow_valid = 1;
      refused = model.table_write_refused(index);
      reg_write(REG_TBL_CMD, 16'd2);
      if (verify || refused) begin
        tbl_wait_idle(command);
        if (command[14] != refused)
          fail($sformatf("TBL_CMD refused bit %0d after a write to entry %0h, expected %0d", command[14], index,
                         refused));
      end
      if (!refused) model.table_write(index, entry, $realtime);
    endtask

    task tbl_read(input int index, output logic [63:0] entry);
      logic [15:0] command;
      logic [15:0] word_value;
      reg_write(REG_TBL_INDEX, 16'(index));
      reg_write(REG_TBL_CMD, 16'd1);
      tbl_wait_idle(command);
      for (int word = 0; word < 4; word++) begin
        reg_read(10'(REG_TBL_DATA0 + word), word_value);
        entry[16*word +: 16] = word_value;
        tbl_shadow[word] = word_value;
      end
      tbl_shadow_valid = 1;
    endtask

    task tbl_check(input int index);
      logic [63:0] entry;
      logic [63:0] expected;
      logic [63:0] mask;
      tbl_read(index, entry);
      expected = model.table_expected(index, mask);
      if (((entry ^ expected) & mask) != 0)
        fail($sformatf("table entry %0h reads %016h, expected %016h mask %016h", index, entry, expected, mask));
    endtask

    task check_registers(string when);
      logic [15:0] value;
      if (trace) $display("%0.3f check registers %s, model credits %0d", $realtime, when, model.credits);
      expect_reg(REG_CREDITS, 16'(model.credits), "CREDITS");
      if (model.credits != CREDITS_FULL) fail($sformatf("%s: %0d credits held, expected 32", when, model.credits));
      expect_reg(REG_SLOTS_BUSY, 16'd0, "SLOTS_BUSY", 16'h07FF);
      expect_reg(REG_EPOCH, 16'(model.epoch), "EPOCH", 16'h000F);
      expect_reg(REG_CNT_MISS, 16'(model.cnt_miss), "CNT_MISS");
      expect_reg(REG_CNT_FILL, 16'(model.cnt_fill), "CNT_FILL");
      expect_reg(REG_CNT_RETIRE, 16'(model.cnt_retire), "CNT_RETIRE");
      expect_reg(REG_CNT_DROP, 16'(model.cnt_drop), "CNT_DROP");
      reg_read(REG_MODE_STATUS, value);
      if (value[0] != mode_slow_expected || value[3:1] != MODE_RUNNING || value[15:8] != 8'(switches_expected))
        fail($sformatf("%s: MODE_STATUS %04h, expected mode %0d running after %0d switches", when, value,
                       mode_slow_expected, switches_expected));
    endtask

    // Transport and DRAM helpers

    function void transport_flush();
      transport_pool.delete();
      credit_due.delete();
      fill_presenting = 0;
      withheld.delete();
    endfunction

    function void transport_defaults();
      credit_stall = 0;
      fill_stall = 0;
      credit_delay_min = 1;
      credit_delay_max = 6;
      fill_latency_min = 4;
      fill_latency_max = 40;
      fill_window = 0;
      fill_gap_percent = 0;
      dram_stall = 0;
      dram_ready_percent = 100;
      dram_hold_enable = 0;
      rsp_ready_percent = 100;
      rsp_hold_low = 0;
    endfunction

    function void withhold(logic [39:0] page, int line);
      withheld[{page, 6'(line)}] = 1;
    endfunction

    function void release_line(logic [39:0] page, int line);
      if (withheld.exists({page, 6'(line)})) withheld.delete({page, 6'(line)});
    endfunction

    function int filled_lines(logic [39:0] page);
      page_record record;
      record = model.page_get(page);
      if (record.active == null) return -1;
      return $countones(record.active.filled);
    endfunction

    task wait_lines(logic [39:0] page, int count);
      int waited;
      waited = 0;
      while (filled_lines(page) < count && waited < 5000) begin
        wait_core(1);
        waited++;
      end
      if (filled_lines(page) < count) fail($sformatf("page %0h did not reach %0d landed lines", page, count));
    endtask

    // Resets

    function realtime core_period();
      return port_slow ? slow_period_ns : fast_period_ns;
    endfunction

    function realtime core_grace_ns();
      return 6.0 * core_period() + 6.0 * host_period_ns;
    endfunction

    task reset_core(int cycles, bit offer_request = 0, logic [39:0] offer_page = '0, bit offer_core = 0);
      realtime t_assert;
      realtime hold_ns;
      bit exempt_before;
      exempt_before = fill_ready_exempt;
      hold_ns = cycles * core_period();
      rst_core_n = 0;
      t_assert = $realtime;
      fill_ready_exempt = 1;
      #(core_grace_ns());
      model.core_reset(t_assert, $realtime);
      free_discarded_tags();
      ret_waiting = 0;
      dram_hold_reached = 0;
      tbl_shadow_valid = 0;
      core_reset_quiet = 1;
      if ($realtime < t_assert + hold_ns) #(t_assert + hold_ns - $realtime);

      // a fill and a credit offered in the first core cycle after the reset
      if (offer_core) begin
        if (!fill_presenting && transport_pool.size() > 0) begin
          fill_current = transport_pool.pop_front();
          fill_presenting = 1;
        end
        if (credit_due.size() > 0) begin
          credit_due.sort();
          credit_due[0] = core_cycle + 1;
        end
        if (!fill_presenting || credit_due.size() == 0) fail("nothing to offer on the core ports after a core reset");
      end
      core_reset_quiet = 0;
      rst_core_n = 1;
      model.core_reset_end($realtime);
      if (offer_request) host_read(offer_page, 0);
      fill_ready_free_until = core_cycle + 16;
      fill_ready_exempt = exempt_before;
    endtask

    task reset_host(int cycles, bit offer_request = 0, logic [39:0] offer_page = '0, bit offer_snoop = 0,
                    bit check_ready = 1);
      realtime t_assert;
      realtime hold_ns;
      realtime released;
      hold_ns = cycles * host_period_ns;
      if (hold_ns < MIN_RESET_CYCLES * core_period()) hold_ns = MIN_RESET_CYCLES * core_period() + 0.01;
      rst_host_n = 0;
      t_assert = $realtime;
      #(6.0 * host_period_ns + 4.0 * core_period());
      model.discard_host($realtime);
      free_discarded_tags();
      host_reset_quiet = 1;
      if ($realtime < t_assert + hold_ns) #(t_assert + hold_ns - $realtime);
      host_reset_quiet = 0;
      rst_host_n = 1;
      released = $realtime;
      if (offer_request) host_read(offer_page, 0);
      if (offer_snoop) host_snoop(offer_page);
      if (!check_ready) return;
      wait_host(1);
      while (!host_req_ready && $realtime < released + 72.0 * host_period_ns) @(host_sampled);
      if (!host_req_ready && rst_core_n)
        fail("host_req_ready still low 72 host cycles after the host reset ended");
    endtask

    // After resets that overlap, ready returns within the interface's 64 host cycles of the last
    task ready_after_resets(string what);
      realtime released;
      released = $realtime;
      wait_host(1);
      while (!(host_req_ready && host_snp_ready) && $realtime < released + 72.0 * host_period_ns) @(host_sampled);
      if (!(host_req_ready && host_snp_ready))
        fail($sformatf("%s: host ports still not ready 72 host cycles after the last reset ended", what));
    endtask

    task reset_ring(int cycles, bit offer_command = 0);
      realtime t_assert;
      int state;
      bit mode;
      bit refused;
      int count;
      rst_ring_n = 0;
      t_assert = $realtime;
      ring_abort = 1;
      #(4.0 * ring_period_ns);
      ring_reset_quiet = 1;
      ring_rx.delete();
      ring_tx.delete();
      if ($realtime < t_assert + cycles * ring_period_ns) #(t_assert + cycles * ring_period_ns - $realtime);
      ring_reset_quiet = 0;
      ring_rx.delete();
      scratch_expected = '0;
      while (ring_busy) #(1.0);

      // released just before a drive point, so a command's header is offered in the first cycle
      @(posedge clk_ring);
      #(0.5);
      rst_ring_n = 1;
      if (offer_command) begin
        logic [15:0] result;
        bit ok;
        ring_command(0, REG_MODE_STATUS, 16'hDEAD, result, ok, 0, 1);
        if (!ok) begin
          fail("a ring command offered in the first cycle after a ring reset got no answer");
          wait_ring(4);
        end
      end else begin
        wait_ring(8);
      end
      read_mode_status(state, mode, refused, count);
      if (mode != mode_slow_expected || state != MODE_RUNNING) fail("a ring reset changed the mode");
    endtask

    task full_reset(bit minimum_lengths);
      realtime t_assert;
      if (trace) $display("%0.3f full reset", $realtime);
      rst_core_n = 0;
      rst_host_n = 0;
      rst_ring_n = 0;
      t_assert = $realtime;
      ring_abort = 1;
      fill_ready_exempt = 1;
      #(core_grace_ns() + 4.0 * ring_period_ns);
      port_slow = 0;
      transport_flush();
      request_queue.delete();
      snoop_queue.delete();
      req_presenting = 0;
      snp_presenting = 0;
      model.full_reset(t_assert);
      free_discarded_tags();
      ret_waiting = 0;
      dram_hold_reached = 0;
      tbl_shadow_valid = 0;
      ring_rx.delete();
      ring_tx.delete();
      expect_quiet = 0;
      gets_forbidden = 0;
      mode_slow_expected = 0;
      switches_expected = 0;
      scratch_expected = '0;
      ports_live = 1;
      core_reset_quiet = 1;
      host_reset_quiet = 1;
      ring_reset_quiet = 1;
      // a full reset is all three resets overlapping for 32 ring cycles at least
      #(t_assert + (minimum_lengths ? MIN_RESET_CYCLES : 40) * ring_period_ns + 0.01 - $realtime);
      core_reset_quiet = 0;
      host_reset_quiet = 0;
      ring_reset_quiet = 0;
      rst_core_n = 1;
      rst_host_n = 1;
      rst_ring_n = 1;
      fill_ready_free_until = core_cycle + 16;
      fill_ready_exempt = 0;
      begin
        realtime released;
        released = $realtime;
        while (!host_req_ready && $realtime < released + 100.0 * host_period_ns) @(host_sampled);
        if (!host_req_ready) fail("host_req_ready still low 100 host cycles after a full reset");
      end

      // the ring's own first-cycle case is covered by the ring reset runs
      wait_ring(8);
    endtask

    // Mode switch through the ring

    task mode_switch(bit to_slow, bit try_refusals = 0, bit reset_when_held = 0, int poll_delay = 0);
      int state;
      int last_state;
      bit mode;
      bit refused;
      int count;
      int polls;
      logic [15:0] value;
      fill_ready_exempt = 1;
      reg_write(REG_MODE_CTRL, {13'd0, 1'b0, 1'b1, to_slow});
      gets_forbidden = 1;
      if (try_refusals) begin
        reg_write(REG_MODE_CTRL, {13'd0, 1'b0, 1'b1, to_slow});
      end
      last_state = MODE_DRAINING;
      polls = 0;
      wait_ring(poll_delay);
      do begin
        read_mode_status(state, mode, refused, count);
        polls++;
        if (state < last_state || state > MODE_HELD || state == MODE_RUNNING)
          fail($sformatf("MODE_STATUS state %0d after state %0d in a switch", state, last_state));
        if (state >= MODE_DRAINED) expect_quiet = 1;
        if (try_refusals && !refused) fail("a switch request while switching was not flagged as refused");
        last_state = state;
      end while (state != MODE_HELD && polls < 400);
      if (state != MODE_HELD) begin
        fail("mode switch never reached the held state");
        return;
      end
      if (mode != to_slow) fail($sformatf("MODE_STATUS present mode %0d when held, expected %0d", mode, to_slow));
      expect_reg(REG_CREDITS, 16'd32, "CREDITS when held");
      if (model.credits != CREDITS_FULL) fail($sformatf("%0d credits held by the model when held", model.credits));
      if (transport_pool.size() != 0) fail("gets still without fill when the core is held");
      wait_ring(2);

      // a core reset alone keeps the switch where it is
      if (reset_when_held) begin
        reset_core(MIN_RESET_CYCLES);
        wait_ring(4);
        read_mode_status(state, mode, refused, count);
        if (state != MODE_HELD || mode != to_slow)
          fail($sformatf("a core reset while held left state %0d mode %0d", state, mode));
      end

      // the transport and DRAM controller follow the new clock
      port_slow = to_slow;
      wait_ring(1);
      expect_quiet = 0;
      gets_forbidden = 0;
      reg_write(REG_MODE_CTRL, {13'd0, 1'b1, 1'b0, to_slow});
      polls = 0;
      do begin
        read_mode_status(state, mode, refused, count);
        polls++;
      end while (state != MODE_RUNNING && polls < 50);
      switches_expected++;
      mode_slow_expected = to_slow;
      if (state != MODE_RUNNING || mode != to_slow || count != (switches_expected % 256) || refused)
        fail($sformatf("MODE_STATUS after resume: state %0d mode %0d count %0d refused %0d", state, mode, count,
                       refused));
      fill_ready_free_until = core_cycle + 16;
      fill_ready_exempt = 0;
    endtask

    // Page pool. Pages come in pairs (both ways of a set), banks in turn, sets upwards.

    // Tags differ between sets, so that every page-number bit is seen both high and low
    function logic [29:0] pool_tag(int set, int way);
      logic [29:0] tags[8];
      tags = '{30'h01A2_B3C4, 30'h3E5D_4C3B, 30'h1555_AAAA, 30'h2AAA_5555,
               30'h02D4_E5F6, 30'h3D2B_1A09, 30'h0F0F_F0F0, 30'h30F0_0F0F};
      return tags[4 * way + set % 4];
    endfunction

    function logic [39:0] pool_page(int i, int first_set);
      int set;
      set = first_set + i / 8;
      return {pool_tag(set, i % 2), 8'(set), 2'((i / 2) % 4)};
    endfunction

    // Entries that share a tag are written together, so that the data words are sent once
    task setup_pool(int count, int first_set);
      pool.delete();
      for (int way = 0; way < 2; way++)
        for (int group = 0; group < 4; group++)
          for (int i = way; i < count; i += 2) begin
            int set;
            set = first_set + i / 8;
            if (set % 4 != group) continue;
            tbl_write(entry_index(pool_page(i, first_set), way),
                      entry_pack(pool_tag(set, way), ENTRY_REMOTE, 5'd0, 8'h5A, 19'h2_5A5A), 0);
          end
      for (int i = 0; i < count; i++) begin
        pool.push_back(pool_page(i, first_set));
        host_evict(pool_page(i, first_set));
      end
      wait_responses(5000.0, "pool evictions");
    endtask

    // Brings every page of the pool back to a known remote state
    task normalize_pool();
      foreach (pool[i]) host_evict(pool[i]);
      wait_quiet(40000.0, "normalize pool");
    endtask

    // Traffic generator

    function int find_page(int wanted);
      int start;
      if (pool.size() == 0) return -1;
      start = rng.range(0, pool.size() - 1);
      for (int k = 0; k < pool.size(); k++) begin
        int i;
        i = (start + k) % pool.size();
        if (wanted == -1) begin
          if (model.page_filling(pool[i])) return i;
        end else if (model.page_status(pool[i]) == wanted) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int busy_pages();
      int count;
      count = 0;
      foreach (pool[i])
        if (model.page_status(pool[i]) == PS_BUSY) count++;
      return count;
    endfunction

    function void traffic_step();
      int roll;
      int i;
      roll = rng.range(0, 99);
      if (roll < mix_hit) begin
        i = find_page(-1);
        if (i >= 0) host_read(pool[i], rng.range(0, 63));
        return;
      end
      roll -= mix_hit;
      if (roll < mix_redirect) begin
        i = find_page(PS_LOCAL);
        if (i >= 0) host_read(pool[i], rng.range(0, 63));
        return;
      end
      roll -= mix_redirect;
      if (roll < mix_bad) begin
        case (rng.range(0, 3))
          0: host_raw(2'd2, 52'(rng.next()) << 6);
          1: host_raw(2'd3, {20'(rng.next()), 32'(rng.next())});
          2: host_raw(OP_READ, line_address(pool[rng.range(0, pool.size() - 1)], rng.range(0, 63)) |
                                52'(rng.range(1, 63)));
          default: host_raw(OP_EVICT, line_address(pool[rng.range(0, pool.size() - 1)], rng.range(1, 63)));
        endcase
        return;
      end
      roll -= mix_bad;
      if (roll < mix_evict_remote) begin
        i = find_page(PS_REMOTE);
        if (i >= 0) host_evict(pool[i]);
        return;
      end
      roll -= mix_evict_remote;
      if (roll < mix_evict_filling) begin
        i = find_page(-1);
        if (i >= 0) begin
          host_evict(pool[i]);
          if (rng.chance(50)) host_read(pool[i], rng.range(0, 63));
        end
        return;
      end
      i = find_page(PS_UNKNOWN);
      if (i >= 0) begin
        host_evict(pool[i]);
        return;
      end
      if (busy_pages() < traffic_busy_limit) begin
        i = find_page(PS_REMOTE);
        if (i >= 0) begin
          host_read(pool[i], rng.range(0, 63));
          return;
        end
      end
      i = find_page(PS_LOCAL);
      if (i >= 0) host_evict(pool[i]);
    endfunction


    function void traffic_defaults();
      mix_hit = 5;
      mix_redirect = 0;
      mix_snoop = 0;
      mix_bad = 0;
      mix_evict_remote = 0;
      mix_evict_filling = 0;
      traffic_busy_limit = 24;
    endfunction

    // Tests

    task test_workload();
      longint fills_start;
      longint rets_start;
      int window;
      int fill_rate;
      int retire_rate;
      setup_pool(48, 0);
      wait_quiet(20000.0, "workload setup");

      // First miss on an idle engine. The request is accepted at a host edge; its write pointer
      // crosses through a two-flop synchronizer, so the core edge at which it is visible (the
      // start of the pop cycle) is the second core edge after the accepting host edge. We count
      // core edges from there to the edge that launches the critical get.
      miss_to_get = -1;
      measure_first_edge = -1;
      measure_accepted = 0;
      measure_armed = 1;
      host_read(pool[0], 7);
      wait_responses(5000.0, "first miss");
      if (miss_to_get < 0) fail("no critical get seen for the first miss");
      $display("FIGURE miss_to_get_cycles %0d", miss_to_get);
      if (miss_to_get > MISS_TO_GET_LIMIT)
        fail($sformatf("first miss on an idle block took %0d core cycles to its get, limit %0d", miss_to_get,
                       MISS_TO_GET_LIMIT));

      // Sustained traffic, transport and DRAM never stalling
      fill_window = 12;
      fill_latency_min = 4;
      fill_latency_max = 64;
      credit_delay_min = 1;
      credit_delay_max = 3;
      traffic_busy_limit = 26;
      mix_hit = 4;
      traffic_on = 1;
      wait_core(1500);
      fills_start = count_fills;
      rets_start = count_rets;
      window = 4000;
      wait_core(window);
      fill_rate = int'((count_fills - fills_start) * 1000 / window);
      retire_rate = int'((count_rets - rets_start) * 1000 / window);
      $display("FIGURE fill_lines_per_kcycle %0d", fill_rate);
      $display("FIGURE retire_lines_per_kcycle %0d", retire_rate);

      // one fill and one retire line per core cycle, less the ends of the window
      if (fill_rate < LINES_PER_KCYCLE_MIN || retire_rate < LINES_PER_KCYCLE_MIN)
        fail($sformatf("%0d fills and %0d retire lines per 1000 core cycles with no stall, expected %0d or more",
                       fill_rate, retire_rate, LINES_PER_KCYCLE_MIN));
      traffic_on = 0;
      wait_quiet(60000.0, "workload drain");
      check_registers("after the workload");
    endtask

    task test_basic();
      logic [15:0] value;
      logic [15:0] header_back;
      logic [15:0] data_back;
      bit ok;
      logic [39:0] page_a;
      logic [39:0] page_a2;
      logic [39:0] page_b;
      logic [39:0] page_c;
      logic [39:0] page_d;
      logic [39:0] page_e;
      logic [39:0] page_f;
      logic [39:0] page_u;
      logic [39:0] page_g;
      logic [7:0] node;
      logic [18:0] rpage;
      int indexes[$];

      // ring registers in the ring domain
      expect_reg(REG_ID, ID_VALUE, "ID");
      reg_write(REG_SCRATCH, 16'hBEEF);
      expect_reg(REG_SCRATCH, 16'hBEEF, "SCRATCH");
      expect_reg(10'h002, 16'h0000, "undefined 002");
      reg_write(10'h002, 16'h1234);
      expect_reg(10'h002, 16'h0000, "undefined 002 after a write");
      expect_reg(10'h017, 16'h0000, "undefined 017");
      reg_write(10'h3FF, 16'hFFFF);
      expect_reg(10'h3FF, 16'h0000, "undefined 3FF");

      // a command for the next node passes with one hop less, unexecuted
      ring_command(1, REG_SCRATCH, 16'h5555, value, ok, 1);
      ring_command(0, REG_SCRATCH, 16'h7777, value, ok, 3);
      ring_exchange({1'b1, 1'b1, 4'd0, REG_SCRATCH}, 16'h1111, 0, header_back, data_back, ok);
      if (ok && (header_back != {1'b1, 1'b1, 4'd0, REG_SCRATCH} || data_back != 16'h1111))
        fail("a done command did not pass unchanged");
      expect_reg(REG_SCRATCH, 16'hBEEF, "SCRATCH after forwarded commands");

      // words that arrive while the node carries out a core access wait in its buffer
      begin
        logic [15:0] words[$];
        logic [15:0] back[$];
        logic [15:0] expected[$];
        logic [15:0] word;
        word = {1'b0, 1'b0, 4'd0, REG_CREDITS};
        words.push_back(word);
        words.push_back(16'hDEAD);
        word = {1'b1, 1'b1, 4'd0, REG_SCRATCH};
        words.push_back(word);
        words.push_back(16'h2468);
        word = {1'b1, 1'b0, 4'd0, REG_CREDITS};
        expected.push_back(word);
        expected.push_back(16'd32);
        word = {1'b1, 1'b1, 4'd0, REG_SCRATCH};
        expected.push_back(word);
        expected.push_back(16'h2468);
        ring_burst(words, 4, back);
        if (back != expected) fail($sformatf("ring burst with a passing command came back as %p", back));
        words.delete();
        expected.delete();
        word = {1'b0, 1'b0, 4'd0, REG_EPOCH};
        words.push_back(word);
        words.push_back(16'hDEAD);
        word = {1'b0, 1'b1, 4'd2, REG_SCRATCH};
        words.push_back(word);
        words.push_back(16'h1357);
        word = {1'b1, 1'b0, 4'd0, REG_EPOCH};
        expected.push_back(word);
        expected.push_back(16'd0);
        word = {1'b0, 1'b1, 4'd1, REG_SCRATCH};
        expected.push_back(word);
        expected.push_back(16'h1357);
        ring_burst(words, 4, back);
        if (back != expected) fail($sformatf("ring burst with a forwarded command came back as %p", back));
      end
      expect_reg(REG_SCRATCH, 16'hBEEF, "SCRATCH after ring bursts");

      // core registers
      reg_write(REG_RKEY_LO, 16'h1357);
      reg_write(REG_RKEY_HI, 16'h9BDF);
      model.rkey = 32'h9BDF_1357;
      ring_command(1, REG_RKEY_LO, 16'hFFFF, value, ok, 2);
      ring_command(1, REG_MODE_CTRL, 16'h0003, value, ok, 1);
      expect_reg(REG_RKEY_LO, 16'h1357, "RKEY_LO");
      expect_reg(REG_RKEY_HI, 16'h9BDF, "RKEY_HI");
      expect_reg(REG_CREDITS, 16'd32, "CREDITS after reset");
      expect_reg(REG_EPOCH, 16'd0, "EPOCH after reset", 16'h000F);
      expect_reg(REG_MODE_STATUS, 16'h0000, "MODE_STATUS after reset", 16'hFF1F);
      expect_reg(REG_SLOTS_BUSY, 16'd0, "SLOTS_BUSY after reset", 16'h07FF);

      // table: one set in each bank with pages in every state
      page_a = {TAG_WAY0, 8'd1, 2'd0};
      page_a2 = {TAG_WAY1, 8'd1, 2'd0};
      page_b = {TAG_WAY0, 8'd1, 2'd1};
      page_u = {TAG_UNMAPPED, 8'd1, 2'd1};
      page_c = {TAG_WAY0, 8'd1, 2'd2};
      page_d = {TAG_WAY1, 8'd1, 2'd2};
      page_e = {TAG_WAY0, 8'd1, 2'd3};
      page_f = {TAG_WAY1, 8'd1, 2'd3};
      new_mapping(node, rpage);
      tbl_write(entry_index(page_a, 0), entry_pack(TAG_WAY0, ENTRY_REMOTE, 5'd0, node, rpage), 1);
      new_mapping(node, rpage);
      tbl_write(entry_index(page_a2, 1), entry_pack(TAG_WAY1, ENTRY_REMOTE, 5'd0, node, rpage), 1);
      new_mapping(node, rpage);
      tbl_write(entry_index(page_b, 0), entry_pack(TAG_WAY0, ENTRY_LOCAL, 5'd0, node, rpage), 1);
      tbl_write(entry_index(page_b, 1), entry_pack(TAG_UNMAPPED, ENTRY_INVALID, 5'd0, 8'd0, 19'd0), 1);
      new_mapping(node, rpage);
      tbl_write(entry_index(page_c, 0), entry_pack(TAG_WAY0, ENTRY_REMOTE, 5'd0, node, rpage), 1);
      new_mapping(node, rpage);
      tbl_write(entry_index(page_d, 1), entry_pack(TAG_WAY1, ENTRY_FILLING, 5'd3, node, rpage), 1);
      new_mapping(node, rpage);
      tbl_write(entry_index(page_e, 0), entry_pack(TAG_WAY0, ENTRY_REMOTE, 5'd0, node, rpage), 1);
      new_mapping(node, rpage);
      tbl_write(entry_index(page_f, 1), entry_pack(TAG_WAY1, ENTRY_LOCAL, 5'd0, node, rpage), 1);
      for (int bank = 0; bank < 4; bank++)
        for (int way = 0; way < 2; way++) indexes.push_back({bank[1:0], 8'd1, way[0]});
      foreach (indexes[i]) tbl_check(indexes[i]);

      // reads: miss, redirect, unmapped, "filling" with no slot
      host_read(page_a, 5);
      host_read(page_b, 3);
      host_read(page_u, 0);
      host_evict(page_u);
      host_read(page_d, 9);
      wait_quiet(20000.0, "first reads");
      host_read(page_a, 5);
      host_read(page_a, 62);
      host_read(page_d, 0);
      wait_responses(5000.0, "redirects");

      // undefined ops and misaligned addresses
      host_raw(2'd2, line_address(page_a, 1));
      host_raw(2'd3, line_address(page_c, 1));
      host_raw(OP_READ, line_address(page_c, 4) | 52'd8);
      host_raw(OP_READ, line_address(page_c, 4) | 52'd1);
      host_raw(OP_EVICT, line_address(page_a2, 1));
      host_raw(OP_EVICT, line_address(page_a2, 0) | 52'h800);
      host_snoop(page_b, 12'h084);
      host_snoop(page_b, 12'h0A0);
      host_snoop(page_b, 12'h040);
      host_snoop(page_b, 12'h001);
      wait_responses(5000.0, "bad requests");

      // hits on landed lines while the retire is held back
      dram_stall = 1;
      host_read(page_c, 20);
      wait_lines(page_c, 64);
      for (int line = 20; line < 28; line++) host_read(page_c, line);
      host_read(page_c, 63);
      host_read(page_c, 0);
      wait_host(300);
      if (model.outstanding.size() != 0) fail("hits on landed lines not answered while the retire is held");
      host_snoop(page_c);
      wait_host(300);
      if (!model.outstanding.exists(last_snoop_tag)) fail("snoop of a filling page answered before its retire");
      dram_stall = 0;
      wait_quiet(20000.0, "page C");

      // evictions of a local and of a remote page, then reads that fetch the new mappings
      host_evict(page_b);
      host_evict(page_a2);
      wait_responses(5000.0, "evictions");
      host_read(page_b, 3);
      host_read(page_a2, 1);
      host_read(page_a2, 2);
      wait_quiet(20000.0, "reads after evictions");

      // snoops of local, remote and unmapped pages
      host_snoop(page_a);
      host_snoop(page_e);
      host_snoop(page_u);
      host_snoop(page_f);
      wait_responses(5000.0, "snoops");
      host_read(page_f, 4);
      host_read(page_e, 4);
      wait_quiet(20000.0, "last reads");

      // an entry left "filling" with no slot behind it acts as remote for snoops and evictions
      page_g = {TAG_WAY0, 8'd2, 2'd0};
      new_mapping(node, rpage);
      tbl_write(entry_index(page_g, 0), entry_pack(TAG_WAY0, ENTRY_FILLING, 5'd7, node, rpage), 1);
      tbl_write(entry_index(page_g, 1), entry_pack(TAG_UNMAPPED, ENTRY_INVALID, 5'd0, 8'd0, 19'd0), 1);
      host_snoop(page_g);
      wait_responses(5000.0, "snoop of a stale filling entry");
      host_evict(page_g);
      wait_responses(5000.0, "eviction of a stale filling entry");
      host_read(page_g, 8);
      wait_quiet(20000.0, "read after the eviction of a stale filling entry");
      indexes.push_back(entry_index(page_g, 0));

      foreach (indexes[i]) tbl_check(indexes[i]);
      check_registers("end of basic");
    endtask

    task test_same_page();
      logic [39:0] page;
      int lines[$];
      setup_pool(24, 8);
      wait_quiet(20000.0, "setup");

      // reads of one new page 0 to 4 host cycles apart, three per page
      for (int spacing = 0; spacing <= 4; spacing++) begin
        page = pool[spacing];
        host_read(page, 10);
        host_read(page, 40, spacing);
        host_read(page, 10, spacing);
        host_read(page, 11, spacing);
      end
      wait_quiet(40000.0, "spaced reads");

      // reads of missing lines of one page in consecutive cycles
      page = pool[6];
      for (int line = 20; line < 36; line++) withhold(page, line);
      host_read(page, 5);
      wait_lines(page, 48);
      for (int line = 20; line < 36; line++) host_read(page, line);
      wait_accepted(1000.0);
      wait_core(100);
      if (model.outstanding.size() != 16) fail("reads of missing lines answered before their fills");
      for (int line = 20; line < 36; line++) release_line(page, line);
      wait_quiet(20000.0, "consecutive missing lines");

      // every wait entry in use, each waiting for a line with bit 2 clear, so that an
      // entry that kept the wrong line would wake on its neighbour's fill
      page = pool[14];
      lines.delete();
      for (int line = 0; line < 64; line++)
        if (line[2] == 1'b0) lines.push_back(line);
      foreach (lines[i]) withhold(page, lines[i]);
      host_read(page, 4);
      wait_lines(page, 32);
      foreach (lines[i]) host_read(page, lines[i]);
      wait_core(400);
      if (model.outstanding.size() != 32) fail("reads of 32 missing lines answered before their fills");
      foreach (lines[i]) release_line(page, lines[i]);
      wait_quiet(20000.0, "wait list full of one page");

      // a read meeting the fill of its line: the fill is let go 0 to 15 core cycles after the read
      for (int round = 0; round < 2; round++) begin
        page = pool[8 + round];
        for (int line = 40; line < 56; line++) withhold(page, line);
        host_read(page, 0);
        wait_lines(page, 48);
        wait_responses(5000.0, "first read");
        for (int k = 0; k < 16; k++) begin
          host_read(page, 40 + k);
          wait_accepted(1000.0);
          wait_core(k + round);
          release_line(page, 40 + k);
          wait_responses(5000.0, "read meeting its fill");
        end
        wait_quiet(20000.0, "read meeting fill");
      end

      // back-to-back reads of many lines of one new page
      page = pool[12];
      for (int line = 0; line < 64; line += 3) host_read(page, line);
      wait_quiet(20000.0, "many reads");
      for (int line = 0; line < 64; line += 7) host_read(page, line);
      wait_quiet(20000.0, "redirects");
      check_registers("end of same_page");
    endtask

    task test_set_conflict();
      logic [39:0] first;
      logic [39:0] second;
      logic [63:0] entry;
      logic [7:0] node;
      logic [18:0] rpage;
      realtime round_trip;
      realtime started;
      setup_pool(64, 16);
      wait_quiet(20000.0, "setup");

      // two misses in one set, 0 to 3 host cycles apart
      for (int spacing = 0; spacing < 4; spacing++) begin
        first = pool[2 * spacing];
        second = pool[2 * spacing + 1];
        host_read(first, 3);
        host_read(second, 60, spacing);
      end
      wait_quiet(20000.0, "two misses in a set");
      for (int i = 0; i < 8; i++) host_read(pool[i], 1);
      wait_responses(5000.0, "redirects after two misses");
      tbl_check(entry_index(pool[0], 0));
      tbl_check(entry_index(pool[1], 1));

      // a retire and a miss in one set: the last retire line is let go at offsets around the miss
      for (int offset = -12; offset <= 4; offset++) begin
        int pair;
        pair = 8 + 2 * (offset + 12);
        if (pair + 1 >= pool.size()) break;
        first = pool[pair];
        second = pool[pair + 1];
        dram_hold_page = first;
        dram_hold_reached = 0;
        dram_hold_enable = 1;
        host_read(first, 0);
        begin
          int waited;
          waited = 0;
          while (!dram_hold_reached && waited < 5000) begin
            wait_core(1);
            waited++;
          end
          if (!dram_hold_reached) fail("retire of the first page never reached its last line");
        end
        if (offset >= 0) begin
          dram_hold_enable = 0;
          wait_host(offset);
          host_read(second, 9);
        end else begin
          host_read(second, 9);
          wait_accepted(1000.0);
          wait_host(-offset);
          dram_hold_enable = 0;
        end
        wait_core(20);
      end
      dram_hold_enable = 0;
      wait_quiet(40000.0, "retire and miss");
      for (int i = 8; i < 42 && i < pool.size(); i++) host_read(pool[i], 2);
      wait_responses(5000.0, "redirects after retire and miss");

      // ring writes of way 1 back to back with misses of way 0 in the same set. The write's
      // round trip is measured first, and the misses are swept across the end of it, where
      // the core carries the write out.
      for (int set = 64; set < 96; set++) begin
        first = {TAG_WAY0, 8'(set), 2'd0};
        new_mapping(node, rpage);
        tbl_write(entry_index(first, 0), entry_pack(TAG_WAY0, ENTRY_REMOTE, 5'd0, node, rpage), 0);
        tbl_write(entry_index(first, 1), entry_pack(TAG_UNMAPPED, ENTRY_INVALID, 5'd0, 8'd0, 19'd0), 0);
      end
      new_mapping(node, rpage);
      entry = entry_pack(TAG_WAY1, ENTRY_REMOTE, 5'd0, node, rpage);
      tbl_write(entry_index({TAG_WAY1, 8'd63, 2'd0}, 1), entry, 1);
      started = $realtime;
      reg_write(REG_TBL_CMD, 16'd2);
      round_trip = $realtime - started;
      model.table_write(entry_index({TAG_WAY1, 8'd63, 2'd0}, 1), entry, $realtime);
      for (int k = 0; k < 32; k++) begin
        logic [15:0] result;
        bit ok;
        first = {TAG_WAY0, 8'(64 + k), 2'd0};
        second = {TAG_WAY1, 8'(64 + k), 2'd0};
        reg_write(REG_TBL_INDEX, 16'(entry_index(second, 1)));
        fork
          ring_command(1, REG_TBL_CMD, 16'd2, result, ok);
          begin
            #(0.01 + (round_trip + 20.0) * k / 32.0);
            host_read(first, k);
          end
        join
        model.table_write(entry_index(second, 1), entry, $realtime);
      end
      wait_quiet(40000.0, "ring writes and misses");
      for (int k = 0; k < 32; k++) begin
        host_read({TAG_WAY0, 8'(64 + k), 2'd0}, 33);
        host_read({TAG_WAY1, 8'(64 + k), 2'd0}, 34);
      end
      wait_quiet(60000.0, "reads after ring writes");
      for (int k = 0; k < 32; k += 8) begin
        tbl_check(entry_index({TAG_WAY0, 8'(64 + k), 2'd0}, 0));
        tbl_check(entry_index({TAG_WAY1, 8'(64 + k), 2'd0}, 1));
      end
      check_registers("end of set_conflict");
    endtask

    task test_slot_reuse();
      logic [15:0] value;
      logic [39:0] filling[$];
      setup_pool(48, 32);
      wait_quiet(20000.0, "setup");

      // every credit used: the transport holds the credits and no fill comes back
      credit_stall = 1;
      fill_stall = 1;
      for (int i = 0; i < SLOTS; i++) host_read(pool[i], (5 * i) % 64);
      wait_core(600);
      expect_reg(REG_CREDITS, 16'd0, "CREDITS with the transport holding every credit");
      if (model.credits != 0) fail("model holds credits the block should have used");
      credit_stall = 0;
      wait_core(1500);

      // all slots busy
      reg_read(REG_SLOTS_BUSY, value);
      if (value[4:0] != SLOTS) fail($sformatf("SLOTS_BUSY %04h with every slot busy", value));
      if (model.active_fetches() != SLOTS) fail($sformatf("%0d pages filling, expected %0d", model.active_fetches(), SLOTS));

      // wait list full: more reads of missing lines than wait entries. A read may stay in the
      // request FIFO with a few entries still free, so the count is only bounded.
      for (int slot = 0; slot < SLOTS; slot++)
        if (model.slot_owner[slot] != null) filling.push_back(model.slot_owner[slot].page);
      foreach (filling[i])
        for (int k = 1; k <= 3; k++) host_read(filling[i], (7 * i + 11 * k) % 64);
      wait_core(800);
      reg_read(REG_SLOTS_BUSY, value);
      if (value[10:5] > WAIT_ENTRIES || value[10:5] <= 16 || value[4:0] != SLOTS)
        fail($sformatf("SLOTS_BUSY %04h with the wait list full, expected up to 32 entries and %0d slots", value, SLOTS));

      // more misses wait for a free slot
      for (int i = 16; i < 24; i++) host_read(pool[i], (5 * i) % 64);
      wait_core(200);

      // release the fills. Reads go to each page as its retire starts and as it ends, when its
      // slot frees, and a new miss follows each finished page to take the slot at once.
      retire_watch = 1;
      fill_stall = 0;
      fill_latency_max = 20;
      begin
        int quiet_cycles;
        int next_miss;
        quiet_cycles = 0;
        next_miss = 24;
        while (quiet_cycles < 3000) begin
          wait_host(1);
          quiet_cycles++;
          if (retire_started.size() > 0) begin
            logic [39:0] page;
            page = retire_started.pop_front();
            host_read(page, rng.range(0, 63), rng.range(0, 20));
            host_read(page, rng.range(0, 63), rng.range(20, 60));
            quiet_cycles = 0;
          end
          if (retire_finished.size() > 0) begin
            logic [39:0] page;
            page = retire_finished.pop_front();
            host_read(page, rng.range(0, 63), 0);
            if (next_miss < pool.size()) begin
              host_read(pool[next_miss], rng.range(0, 63), 0);
              next_miss++;
            end
            host_read(page, rng.range(0, 63), rng.range(0, 4));
            quiet_cycles = 0;
          end
        end
      end
      retire_watch = 0;
      retire_started.delete();
      retire_finished.delete();
      wait_quiet(60000.0, "slot reuse");

      // response crossing full
      rsp_hold_low = 1;
      req_ready_seen_low = 0;
      for (int i = 0; i < 100; i++) host_read(pool[i % 24], i % 64);
      wait_host(2000);
      if (!req_ready_seen_low) fail("host_req_ready never dropped with the response path full");
      rsp_hold_low = 0;
      wait_quiet(20000.0, "response crossing");

      // hits queue behind a full response path while the page cannot retire
      begin
        logic [39:0] page;
        logic [39:0] local_page;
        page = pool[40];
        local_page = pool[41];
        if (model.page_status(local_page) != PS_LOCAL) begin
          if (model.page_status(local_page) != PS_REMOTE) host_evict(local_page);
          host_read(local_page, 0);
          wait_quiet(20000.0, "local page for the redirects");
        end
        if (model.page_status(page) != PS_REMOTE) host_evict(page);
        wait_responses(5000.0, "eviction before the hits");
        dram_stall = 1;
        host_read(page, 0);
        wait_lines(page, 64);
        wait_responses(5000.0, "miss before the hits");
        rsp_hold_low = 1;
        for (int i = 0; i < 100; i++) host_read(page, (7 * i) % 64);
        wait_host(1500);
        rsp_hold_low = 0;
        wait_responses(20000.0, "hits behind a full response path");

        // Redirects and hits meet as the response path fills. Each round puts one more
        // redirect ahead of six hits, which moves the first hit across the last free entries.
        for (int redirects = 56; redirects < 72; redirects++) begin
          rsp_hold_low = 1;
          for (int i = 0; i < redirects; i++) host_read(local_page, i % 64);
          for (int i = 0; i < 6; i++) host_read(page, (11 * i) % 64);
          wait_host(400);
          rsp_hold_low = 0;
          wait_responses(5000.0, "redirects and hits behind a full response path");
        end
        dram_stall = 0;
        wait_quiet(20000.0, "retire after the hits");
      end
      check_registers("end of slot_reuse");
    endtask

    task test_order();
      logic [39:0] page;
      logic [14:0] read_tag;
      logic [14:0] evict_tag;
      setup_pool(16, 40);
      wait_quiet(20000.0, "setup");

      // eviction then read of a filling page: the read waits, sees remote and misses again
      page = pool[0];
      for (int line = 30; line < 34; line++) withhold(page, line);
      host_read(page, 2);
      wait_lines(page, 10);
      host_evict(page);
      host_read(page, 31);
      host_evict(page);
      host_read(page, 32);
      wait_accepted(1000.0);
      wait_host(400);
      if (model.outstanding.size() != 4) fail("eviction or read answered while the page was still filling");
      for (int line = 30; line < 34; line++) release_line(page, line);
      wait_quiet(20000.0, "eviction then read");

      // read then eviction of a filling page: the read is answered, then the page retires, then the eviction
      page = pool[1];
      for (int line = 50; line < 54; line++) withhold(page, line);
      host_read(page, 4);
      wait_lines(page, 10);
      response_time.delete();
      host_read(page, 51);
      wait_accepted(1000.0);
      read_tag = last_accepted_tag;
      host_evict(page);
      wait_accepted(1000.0);
      evict_tag = last_accepted_tag;
      wait_host(200);
      for (int line = 50; line < 54; line++) release_line(page, line);
      wait_quiet(20000.0, "read then eviction");
      if (!response_time.exists(read_tag) || !response_time.exists(evict_tag) ||
          response_time[read_tag] >= response_time[evict_tag])
        fail("the read before an eviction was not answered first");

      // snoops of filling pages are answered after the retire
      page = pool[2];
      for (int line = 10; line < 12; line++) withhold(page, line);
      host_read(page, 0);
      wait_lines(page, 10);
      host_snoop(page);
      host_snoop(page);
      host_snoop(page);
      host_snoop(pool[3]);
      wait_host(400);
      if (model.page_get(page).pending != 3) fail("snoop of a filling page answered before its retire");
      for (int line = 10; line < 12; line++) release_line(page, line);
      wait_quiet(20000.0, "snoops of a filling page");

      // a ring write to the entry of a filling page is refused and changes nothing
      page = pool[4];
      withhold(page, 33);
      host_read(page, 1);
      wait_lines(page, 10);
      tbl_write(entry_index(page, 0), entry_pack(page[39:10], ENTRY_LOCAL, 5'd0, 8'h77, 19'h7_7777), 1);
      tbl_check(entry_index(page, 0));
      release_line(page, 33);
      wait_quiet(20000.0, "refused write");
      tbl_check(entry_index(page, 0));
      tbl_write(entry_index(pool[6], 0), entry_pack(pool[6][39:10], ENTRY_LOCAL, 5'd0, 8'h66, 19'h6_6666), 1);
      host_read(pool[6], 9);
      host_read(page, 9);
      wait_quiet(20000.0, "after refused write");

      // many held operations at once, released in another order than they came
      begin
        logic [39:0] held_pages[$];
        longint responses_before;
        for (int i = 8; i < 14; i++) held_pages.push_back(pool[i]);
        foreach (held_pages[i]) begin
          withhold(held_pages[i], 40);
          host_read(held_pages[i], 39);
        end
        foreach (held_pages[i]) wait_lines(held_pages[i], 30);
        wait_responses(5000.0, "reads before the held operations");
        responses_before = count_responses;
        foreach (held_pages[i]) begin
          host_snoop(held_pages[i]);
          host_evict(held_pages[i]);
          host_read(held_pages[i], 41);
          host_snoop(held_pages[i]);
        end
        wait_host(300);
        if (count_responses != responses_before)
          fail($sformatf("%0d held operations answered while their pages fill", count_responses - responses_before));
        for (int i = held_pages.size() - 1; i >= 0; i--) begin
          release_line(held_pages[i], 40);
          wait_core(100);
        end
        wait_quiet(40000.0, "held operations");
      end

      // the same orders under traffic on other pages
      traffic_defaults();
      pool = pool[8:15];
      traffic_on = 1;
      for (int round = 0; round < 4; round++) begin
        page = pool_page(round, 40);
        for (int line = 20; line < 22; line++) withhold(page, line);
        host_read(page, 12);
        host_snoop(page);
        host_evict(page);
        host_read(page, 20);
        host_snoop(page);
        wait_core(400);
        for (int line = 20; line < 22; line++) release_line(page, line);
        wait_core(200);
      end
      traffic_on = 0;
      wait_quiet(40000.0, "orders under traffic");
      check_registers("end of order");
    endtask

    // Held entry reuse

    function void host_operation(operation_kind_t kind, logic [39:0] page, int delay = 0);
      case (kind)
        OPERATION_SNOOP: host_snoop(page, '0, delay);
        OPERATION_EVICTION: host_evict(page, delay);
        default: host_read(page, 17, delay);
      endcase
    endfunction

    function string operation_name(operation_kind_t kind);
      case (kind)
        OPERATION_SNOOP: return "snoop";
        OPERATION_EVICTION: return "eviction";
        default: return "read";
      endcase
    endfunction

    function bit offers_taken();
      return request_queue.size() == 0 && snoop_queue.size() == 0 && !req_presenting && !snp_presenting;
    endfunction

    task wait_offers_taken(realtime limit_ns);
      realtime deadline;
      deadline = $realtime + limit_ns;
      while (!offers_taken() && $realtime < deadline) @(host_sampled);
      if (!offers_taken()) fail("request or snoop not accepted in time");
    endtask

    function realtime last_retire_time(logic [39:0] page);
      page_record record;
      realtime latest;
      record = model.page_get(page);
      latest = -1.0;
      foreach (record.versions[i]) begin
        page_version version;
        version = record.versions[i];
        foreach (version.fetches[j])
          if (version.fetches[j].completed && version.fetches[j].t_last_retire > latest)
            latest = version.fetches[j].t_last_retire;
      end
      return latest;
    endfunction

    task wait_pending(logic [39:0] page, int count, string what);
      int waited;
      waited = 0;
      while (model.page_get(page).pending > count && waited < 5000) begin
        wait_core(1);
        waited++;
      end
      if (model.page_get(page).pending > count)
        fail($sformatf("%s: page %0h still has %0d operations unanswered", what, page, model.page_get(page).pending));
    endtask

    // The first page's held entry is replayed and freed while the second page's is held again, so a
    // new operation of the second page can take the freed entry as that page's replay starts. The last
    // retire line is let go lead host cycles after the new operation is offered (before it, if negative).
    task held_reuse_round(operation_kind_t held_kind, operation_kind_t new_kind, int lead, logic [39:0] first,
                          logic [39:0] second, output realtime offset_ns);
      logic [14:0] held_tag;
      logic [14:0] new_tag;
      realtime accepted;
      realtime retired;
      string side;
      string what;
      int waited;

      // both pages filling
      for (int line = 1; line < 64; line++) begin
        withhold(first, line);
        withhold(second, line);
      end
      host_read(first, 0);
      host_read(second, 0);
      wait_lines(first, 1);
      wait_lines(second, 1);
      wait_responses(2000.0, "critical lines");

      // one held operation on each page, three host cycles apart
      host_operation(held_kind, first);
      wait_offers_taken(1000.0);
      host_operation(held_kind, second, 3);
      wait_offers_taken(1000.0);
      held_tag = held_kind == OPERATION_SNOOP ? last_snoop_tag : last_accepted_tag;
      wait_core(50);
      if (model.page_get(first).pending != 1 || model.page_get(second).pending != 1)
        fail($sformatf("%s of a filling page answered before its retire", operation_name(held_kind)));

      // the first page retires and its entry frees, the second page's entry is held again
      for (int line = 1; line < 64; line++) release_line(first, line);
      wait_pending(first, 0, "first page retired");
      wait_core(20);

      // the second page retires up to its last line, which the DRAM controller holds back
      dram_hold_page = second;
      dram_hold_reached = 0;
      dram_hold_enable = 1;
      for (int line = 1; line < 64; line++) release_line(second, line);
      waited = 0;
      while (!dram_hold_reached && waited < 5000) begin
        wait_core(1);
        waited++;
      end
      if (!dram_hold_reached) fail("retire of the second page never reached its last line");
      wait_core(4);

      // the new operation and the last line's transfer
      response_time.delete();
      if (lead >= 0) begin
        host_operation(new_kind, second);
        wait_host(lead);
        dram_hold_enable = 0;
      end else begin
        dram_hold_enable = 0;
        wait_host(-lead);
        host_operation(new_kind, second);
      end
      wait_offers_taken(1000.0);
      new_tag = new_kind == OPERATION_SNOOP ? last_snoop_tag : last_accepted_tag;
      accepted = new_kind == OPERATION_SNOOP ? last_snoop_time : last_accepted_time;
      waited = 0;
      while (model.page_filling(second) && waited < 1000) begin
        wait_core(1);
        waited++;
      end
      retired = last_retire_time(second);
      offset_ns = accepted - retired;
      side = "after";
      if (offset_ns < 0) side = "before";
      what = $sformatf("held %ss, new %s %0.2f ns %s the last retire line", operation_name(held_kind),
                       operation_name(new_kind), offset_ns < 0 ? -offset_ns : offset_ns, side);
      if (trace) $display("%0.3f held_reuse: %s", $realtime, what);

      // both operations of the second page answered, the held one first
      wait_responses(2000.0, what);
      if (!host_idle()) begin
        // Stuck entries would hold back the rest of the sweep, so a core reset clears them
        reset_core(MIN_RESET_CYCLES);
      end else if (accepted < retired && response_time[held_tag] >= response_time[new_tag]) begin
        fail($sformatf("%s: the new operation was answered before the held one", what));
      end
      wait_quiet(20000.0, what);
    endtask

    task test_held_reuse();
      operation_kind_t held_kinds[2];
      operation_kind_t new_kinds[3];
      realtime offset_ns;
      realtime earliest;
      realtime latest;
      int round;
      held_kinds = '{OPERATION_SNOOP, OPERATION_EVICTION};
      new_kinds = '{OPERATION_SNOOP, OPERATION_EVICTION, OPERATION_READ};
      setup_pool(160, 104);
      wait_quiet(20000.0, "setup");

      // the new operation swept across the last line's transfer, every pair of kinds at each step,
      // fresh pages each time
      round = 0;
      earliest = 1.0e9;
      latest = -1.0e9;
      for (int lead = HELD_REUSE_LEAD_LAST; lead >= HELD_REUSE_LEAD_FIRST; lead--)
        foreach (held_kinds[h])
          foreach (new_kinds[n]) begin
            int base;
            base = 16 * (round / 8) + round % 8;
            held_reuse_round(held_kinds[h], new_kinds[n], lead, pool[base], pool[base + 8], offset_ns);
            if (offset_ns < earliest) earliest = offset_ns;
            if (offset_ns > latest) latest = offset_ns;
            round++;
          end
      $display("held_reuse: new operations from %0.2f ns before to %0.2f ns after the last retire line", -earliest,
               latest);
      if (earliest > -8.0 || latest < 2.0)
        fail($sformatf("held_reuse sweep covered %0.2f to %0.2f ns around the last retire line, not -8 to 2",
                       earliest, latest));
      check_registers("end of held_reuse");
    endtask

    task test_core_reset();
      logic [39:0] filling[$];
      logic [15:0] value;
      setup_pool(48, 48);
      wait_quiet(20000.0, "setup");

      for (int round = 0; round < 2; round++) begin
        if (round == 1) mode_switch(1);
        reg_write(REG_RKEY_LO, 16'hA5A5 + 16'(round));
        reg_write(REG_RKEY_HI, 16'h5A5A);
        model.rkey = {16'h5A5A, 16'hA5A5 + 16'(round)};
        reg_write(REG_TBL_INDEX, 16'h0123);
        reg_write(REG_MODE_CTRL, 16'h0004);
        expect_reg(REG_MODE_STATUS, 16'h0010, "MODE_STATUS after a refused resume", 16'h001E);

        // traffic with long fill latency, so gets are outstanding and fills are in flight
        traffic_defaults();
        mix_hit = 10;
        mix_redirect = 10;
        mix_snoop = 20;
        fill_latency_min = 20;
        fill_latency_max = 300;
        credit_delay_min = 1;
        credit_delay_max = 60;
        dram_ready_percent = 80;
        traffic_on = 1;
        wait_core(1500);
        for (int waited = 0; waited < 3000 && (transport_pool.size() < 20 || credit_due.size() < 4); waited++)
          wait_core(1);
        traffic_on = 0;
        filling.delete();
        for (int slot = 0; slot < SLOTS; slot++)
          if (model.slot_owner[slot] != null) filling.push_back(model.slot_owner[slot].page);
        if (filling.size() == 0) fail("no page filling at the core reset");

        reset_core(MIN_RESET_CYCLES + round, 1, pool[47], 1);
        expect_reg(REG_RKEY_LO, 16'h0000, "RKEY_LO after a core reset");
        expect_reg(REG_RKEY_HI, 16'h0000, "RKEY_HI after a core reset");
        expect_reg(REG_TBL_INDEX, 16'h0000, "TBL_INDEX after a core reset");
        expect_reg(REG_MODE_STATUS, 16'h0000, "MODE_STATUS refused flag after a core reset", 16'h001E);

        // the stale fills are dropped, then every page that was filling is read again
        wait_responses(5000.0, "request offered after the core reset");
        foreach (filling[i]) begin
          if (i % 2) host_evict(filling[i]);
          host_read(filling[i], 3 * i);
        end
        wait_quiet(60000.0, "after the core reset");
        foreach (pool[i])
          if (model.page_status(pool[i]) == PS_UNKNOWN) host_evict(pool[i]);
        wait_quiet(20000.0, "evictions after the core reset");
        check_registers($sformatf("after core reset %0d", round));
        if (model.cnt_drop == 0) fail("no stale fill came back after the core reset");
      end

      // traffic again on the kept mode
      traffic_on = 1;
      wait_core(2000);
      traffic_on = 0;
      wait_quiet(60000.0, "traffic after the core resets");
      reg_read(REG_MODE_STATUS, value);
      if (value[0] != 1) fail("a core reset in 200G mode left 200G");
      check_registers("end of core_reset");
    endtask

    // Host ports across a core reset

    // Transfers taken while rst_core_n is low, and the time from its rise to host_req_ready high
    task watch_core_reset_ports(output realtime last_accept_ns, output int last_accept_edge,
                                output realtime ready_ns);
      realtime fall_time;
      realtime rise_time;
      longint fall_cycle;
      last_accept_ns = -1.0;
      last_accept_edge = 0;
      ready_ns = -1.0;
      rise_time = -1.0;
      wait (rst_core_n === 1'b0);
      fall_time = $realtime;
      fall_cycle = host_cycle;
      fork
        begin
          wait (rst_core_n === 1'b1);
          rise_time = $realtime;
        end
        while (ready_ns < 0) begin
          realtime edge_time;
          int edge_number;
          @(host_sampled);
          edge_time = $realtime + SAMPLE_AHEAD_NS;
          edge_number = int'(host_cycle + 1 - fall_cycle);
          if (rise_time < 0) begin
            if (!host_req_valid || !host_snp_valid) fail("host stopped offering during a core reset");
            if ((host_req_valid && host_req_ready) || (host_snp_valid && host_snp_ready)) begin
              if (edge_number > CORE_RESET_LAST_ACCEPT_EDGE)
                fail($sformatf("transfer accepted at clk_host edge %0d after rst_core_n fell (%0.3f ns), limit %0d",
                               edge_number, edge_time - fall_time, CORE_RESET_LAST_ACCEPT_EDGE));
              last_accept_ns = edge_time - fall_time;
              last_accept_edge = edge_number;
            end
          end else if (host_req_ready) begin
            ready_ns = edge_time - rise_time;
          end else if (edge_time - rise_time > HOST_READY_CYCLES_MAX * host_period_ns) begin
            fail($sformatf("host_req_ready still low %0d host cycles after the core reset ended",
                           HOST_READY_CYCLES_MAX));
            ready_ns = edge_time - rise_time;
          end
        end
      join
    endtask

    task test_core_reset_ports();
      logic [39:0] local_pages[2];
      logic [39:0] remote_pages[2];
      realtime ready_max[2];
      realtime accept_max[2];
      int accept_edge_max[2];
      setup_pool(8, 120);
      wait_quiet(20000.0, "setup");
      local_pages = '{pool[0], pool[1]};
      remote_pages = '{pool[2], pool[3]};
      foreach (local_pages[i]) host_read(local_pages[i], 0);
      wait_quiet(20000.0, "local pages");

      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1) mode_switch(1);
        ready_max[mode] = 0;
        accept_max[mode] = 0;
        accept_edge_max[mode] = 0;
        for (int round = 0; round < CORE_RESET_PORT_ROUNDS; round++) begin
          realtime accept_ns;
          int accept_edge;
          realtime ready_ns;

          // Both ports kept busy with operations that are answered at once. Offers start at most four
          // host cycles before the fall: in 200G a longer run fills the FIFOs, and ready would drop early.
          for (int i = 0; i < 16; i++) begin
            host_read(local_pages[i % 2], rng.range(0, 63));
            host_snoop(i % 4 < 2 ? local_pages[i % 2] : remote_pages[i % 2]);
          end
          wait_host(rng.range(0, 3));

          // the pin falls between clock edges, at a random phase
          @(posedge clk_host);
          #(0.003 + 0.001 * rng.range(0, 993));
          fork
            reset_core(MIN_RESET_CYCLES);
            watch_core_reset_ports(accept_ns, accept_edge, ready_ns);
          join
          request_queue.delete();
          snoop_queue.delete();
          if (ready_ns > ready_max[mode]) ready_max[mode] = ready_ns;
          if (accept_ns > accept_max[mode]) accept_max[mode] = accept_ns;
          if (accept_edge > accept_edge_max[mode]) accept_edge_max[mode] = accept_edge;
          wait_responses(5000.0, "transfers after a core reset");
        end
      end

      $display("FIGURE host_ready_after_core_reset_ns_400g %0.3f", ready_max[0]);
      $display("FIGURE host_ready_after_core_reset_ns_200g %0.3f", ready_max[1]);
      $display("FIGURE core_reset_last_accept_ns_400g %0.3f", accept_max[0]);
      $display("FIGURE core_reset_last_accept_ns_200g %0.3f", accept_max[1]);
      $display("FIGURE core_reset_last_accept_edge_400g %0d", accept_edge_max[0]);
      $display("FIGURE core_reset_last_accept_edge_200g %0d", accept_edge_max[1]);
      wait_quiet(20000.0, "end of core_reset_ports");
      check_registers("end of core_reset_ports");
    endtask

    // Core ports across a core reset

    function realtime edge_after(realtime edges[$], realtime after, int count, bit tie_counts);
      int seen;
      seen = 0;
      foreach (edges[i])
        if (edges[i] > after || (tie_counts && edges[i] == after)) begin
          seen++;
          if (seen == count) return edges[i];
        end
      return -1.0;
    endfunction

    function bit gets_to_send();
      if (model.credits <= 0) return 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (model.slot_owner[slot] != null && model.slot_owner[slot].gets < LINES) return 1;
      return 0;
    endfunction

    // An edge on the same picosecond as a change of rst_core_n may be seen either way by the RTL, so
    // each rule takes it the way that cannot fail a correct core: before the fall, after the rise for
    // the end of the quiet window and before the rise for the fill_ready deadline.
    task watch_core_reset_transport(string mode_name, output core_reset_round_t result);
      realtime fall_time;
      realtime rise_time;
      realtime host_edges[$];
      realtime core_edges[$];
      core_port_sample_t samples[$];
      bit done;
      realtime host_third;
      realtime entry_edge;
      realtime exit_edge;
      realtime ready_deadline;
      int first_index;
      int edge_index;
      bit ready_seen;
      result.fill_offered = 0;
      result.gets_pending = 0;
      result.retire_offered = 0;
      result.fill_last_ns = -1.0;
      result.get_last_ns = -1.0;
      result.retire_last_ns = -1.0;
      result.ready_ns = -1.0;
      result.entry_phase_ns = -1.0;

      // edges and port samples until a few cycles past the fill_ready deadline
      wait (rst_core_n === 1'b0);
      fall_time = $realtime;
      rise_time = -1.0;
      done = 0;
      fork
        begin
          wait (rst_core_n === 1'b1);
          rise_time = $realtime;
        end
        while (!done) begin
          @(posedge clk_host);
          host_edges.push_back($realtime);
        end
        while (!done) begin
          if (port_slow) @(posedge clk_slow);
          else @(posedge clk_fast);
          core_edges.push_back($realtime);
          if (rise_time >= 0 && $realtime > rise_time + (FILL_READY_RISE_CYCLES_MAX + 4) * core_period())
            done = 1;
        end
        while (!done) begin
          core_port_sample_t sample;
          @(core_sampled);
          sample.t = $realtime;
          sample.fill_valid = fill_valid;
          sample.fill_ready = fill_ready;
          sample.get_valid = get_valid;
          sample.gets_pending = gets_to_send();
          sample.ret_valid = ret_valid;
          sample.ret_ready = ret_ready;
          samples.push_back(sample);
        end
      join

      // entry, exit and the deadline for fill_ready
      host_third = edge_after(host_edges, fall_time, CORE_RESET_HOST_EDGES, 0);
      entry_edge = edge_after(core_edges, host_third, CORE_RESET_CORE_EDGES, 0);
      exit_edge = edge_after(core_edges, rise_time, CORE_RESET_EXIT_CORE_EDGES, 1);
      begin
        realtime host_exit;
        realtime core_exit;
        host_exit = edge_after(host_edges, rise_time, CORE_RESET_HOST_EDGES, 1);
        core_exit = edge_after(core_edges, host_exit, CORE_RESET_CORE_EDGES, 1);
        if (host_exit < 0 || core_exit < 0) exit_edge = -1.0;
        else if (core_exit > exit_edge) exit_edge = core_exit;
      end
      ready_deadline = edge_after(core_edges, rise_time, FILL_READY_RISE_CYCLES_MAX + 1, 0);
      if (host_third < 0 || entry_edge < 0 || exit_edge < 0 || ready_deadline < 0) begin
        fail("core port watch: too few clock edges recorded around a core reset");
        return;
      end
      first_index = 0;
      while (core_edges[first_index] <= host_third) first_index++;
      result.entry_phase_ns = core_edges[first_index] - host_third;

      // each sample belongs to the first edge after it
      edge_index = 0;
      ready_seen = 0;
      foreach (samples[i]) begin
        core_port_sample_t sample;
        realtime edge_time;
        sample = samples[i];
        while (edge_index < core_edges.size() && core_edges[edge_index] < sample.t) edge_index++;
        if (edge_index >= core_edges.size()) break;
        edge_time = core_edges[edge_index];
        if (edge_time <= fall_time) continue;

        if (edge_time == entry_edge) begin
          result.fill_offered = sample.fill_valid;
          result.gets_pending = sample.gets_pending;
          result.retire_offered = sample.ret_valid;
        end

        // last transfers after the fall
        if (edge_time <= exit_edge) begin
          if (sample.fill_valid && sample.fill_ready) result.fill_last_ns = edge_time - fall_time;
          if (sample.get_valid) result.get_last_ns = edge_time - fall_time;
          if (sample.ret_valid && sample.ret_ready) result.retire_last_ns = edge_time - fall_time;
        end

        // quiet from the edge after the entry to the exit
        if (edge_time > entry_edge && edge_time <= exit_edge) begin
          string where;
          where = $sformatf("at clk_core edge %0d after the third clk_host edge, %0.3f ns after the fall (%s)",
                            edge_index - first_index + 1, edge_time - fall_time, mode_name);
          if (sample.fill_valid && sample.fill_ready) fail({"fill accepted ", where});
          else if (sample.fill_ready) fail({"fill_ready high ", where});
          if (sample.get_valid) fail({"get sent ", where});
          if (sample.ret_valid && sample.ret_ready) fail({"retire line taken ", where});
          else if (sample.ret_valid) fail({"ret_valid high ", where});
        end

        // fill_ready back after the exit; the figure is the edge that raised it
        if (edge_time > exit_edge && !ready_seen && sample.fill_ready) begin
          ready_seen = 1;
          result.ready_ns = core_edges[edge_index - 1] - rise_time;
          if (edge_time > ready_deadline)
            fail($sformatf("fill_ready rose %0.3f ns after rst_core_n rose (%s), later than %0d clk_core cycles",
                           result.ready_ns, mode_name, FILL_READY_RISE_CYCLES_MAX));
        end
      end
      if (!ready_seen)
        fail($sformatf("fill_ready still low %0d clk_core cycles after rst_core_n rose (%s)",
                       FILL_READY_RISE_CYCLES_MAX, mode_name));
    endtask

    task test_core_reset_transport();
      string mode_names[2];
      realtime fill_last_max[2];
      realtime get_last_max[2];
      realtime retire_last_max[2];
      realtime ready_max[2];
      mode_names = '{"400g", "200g"};
      setup_pool(16, 128);
      wait_quiet(20000.0, "setup");
      dram_ready_percent = 50;

      for (int mode = 0; mode < 2; mode++) begin
        int fills_offered;
        int gets_pending;
        int retires_offered;
        int drops_before;
        realtime phase_min;
        realtime phase_max;
        if (mode == 1) mode_switch(1);
        fill_last_max[mode] = 0;
        get_last_max[mode] = 0;
        retire_last_max[mode] = 0;
        ready_max[mode] = 0;
        fills_offered = 0;
        gets_pending = 0;
        retires_offered = 0;
        phase_min = 1.0e9;
        phase_max = 0;
        drops_before = model.total_drops;
        for (int round = 0; round < CORE_RESET_TRANSPORT_ROUNDS; round++) begin
          logic [39:0] retiring;
          logic [39:0] fetching[4];
          int base;
          int waited;
          core_reset_round_t result;
          base = (5 * round) % pool.size();
          retiring = pool[base];
          foreach (fetching[k]) fetching[k] = pool[(base + 1 + k) % pool.size()];
          if (model.page_status(retiring) != PS_REMOTE) host_evict(retiring);
          foreach (fetching[k])
            if (model.page_status(fetching[k]) != PS_REMOTE) host_evict(fetching[k]);
          wait_responses(5000.0, "evictions before a core reset");

          // one page complete and held at the retire port
          dram_stall = 1;
          host_read(retiring, rng.range(0, 63));
          wait_lines(retiring, LINES);
          waited = 0;
          while (!ret_valid && waited < 200) begin
            wait_core(1);
            waited++;
          end

          // four more misses, their fills held back until the transport has a backlog
          fill_stall = 1;
          foreach (fetching[k]) host_read(fetching[k], rng.range(0, 63));
          waited = 0;
          while (transport_pool.size() < CORE_RESET_TRANSPORT_BACKLOG && waited < 2000) begin
            wait_core(1);
            waited++;
          end
          if (transport_pool.size() < CORE_RESET_TRANSPORT_BACKLOG)
            fail($sformatf("transport holds %0d fills before a core reset, expected %0d", transport_pool.size(),
                           CORE_RESET_TRANSPORT_BACKLOG));
          fill_stall = 0;
          dram_stall = 0;
          wait_core(rng.range(1, 8));

          // the fall a step later in the clk_host cycle each round
          @(posedge clk_host);
          #(0.004 + 0.99 * round / CORE_RESET_TRANSPORT_ROUNDS);
          fork
            reset_core(MIN_RESET_CYCLES);
            watch_core_reset_transport(mode_names[mode], result);
          join
          if (!result.fill_offered) fail($sformatf("no fill on offer at the entry edge of core reset %0d", round));
          fills_offered += result.fill_offered;
          gets_pending += result.gets_pending;
          retires_offered += result.retire_offered;
          if (result.fill_last_ns > fill_last_max[mode]) fill_last_max[mode] = result.fill_last_ns;
          if (result.get_last_ns > get_last_max[mode]) get_last_max[mode] = result.get_last_ns;
          if (result.retire_last_ns > retire_last_max[mode]) retire_last_max[mode] = result.retire_last_ns;
          if (result.ready_ns > ready_max[mode]) ready_max[mode] = result.ready_ns;
          if (result.entry_phase_ns >= 0 && result.entry_phase_ns < phase_min) phase_min = result.entry_phase_ns;
          if (result.entry_phase_ns > phase_max) phase_max = result.entry_phase_ns;

          // stale fills come back and are dropped
          wait_quiet(20000.0, "stale fills after a core reset");
        end
        $display("core_reset_transport %s: %0d resets, at the entry edge a fill offered in %0d, gets pending in %0d",
                 mode_names[mode], CORE_RESET_TRANSPORT_ROUNDS, fills_offered, gets_pending);
        $display("core_reset_transport %s: a retire line offered at the entry edge in %0d", mode_names[mode],
                 retires_offered);
        $display("core_reset_transport %s: first clk_core edge %0.3f to %0.3f ns after the third clk_host edge",
                 mode_names[mode], phase_min, phase_max);
        if (gets_pending == 0 || retires_offered == 0)
          fail($sformatf("core_reset_transport %s: no reset met a pending get or an offered retire line",
                         mode_names[mode]));
        if (model.total_drops == drops_before) fail("no stale fill came back after the core resets");

        // every page fetched again after the resets
        foreach (pool[i])
          if (model.page_status(pool[i]) != PS_REMOTE) host_evict(pool[i]);
        wait_responses(5000.0, "evictions after the core resets");
        foreach (pool[i]) host_read(pool[i], (7 * i) % 64);
        wait_quiet(60000.0, "traffic after the core resets");
        check_registers($sformatf("end of core_reset_transport in %s", mode_names[mode]));
      end

      $display("FIGURE core_reset_last_fill_ns_400g %0.3f", fill_last_max[0]);
      $display("FIGURE core_reset_last_fill_ns_200g %0.3f", fill_last_max[1]);
      $display("FIGURE core_reset_last_get_ns_400g %0.3f", get_last_max[0]);
      $display("FIGURE core_reset_last_get_ns_200g %0.3f", get_last_max[1]);
      $display("FIGURE core_reset_last_retire_ns_400g %0.3f", retire_last_max[0]);
      $display("FIGURE core_reset_last_retire_ns_200g %0.3f", retire_last_max[1]);
      $display("FIGURE fill_ready_after_core_reset_ns_400g %0.3f", ready_max[0]);
      $display("FIGURE fill_ready_after_core_reset_ns_200g %0.3f", ready_max[1]);
    endtask

    task test_host_reset();
      logic [39:0] page;
      setup_pool(32, 56);
      wait_quiet(20000.0, "setup");

      // a few local pages to answer redirects after the reset
      for (int i = 24; i < 28; i++) host_read(pool[i], 0);
      wait_quiet(20000.0, "local pages");

      // reads waiting on missing lines, snoops waiting on filling pages, misses waiting for slots
      tag_random = 0;
      for (int i = 0; i < 20; i++) begin
        page = pool[i];
        for (int line = 32; line < 40; line++) withhold(page, line);
        host_read(page, 32 + (i % 8));
        host_read(page, 33);
        if (i % 4 == 0) host_snoop(page);
      end
      wait_accepted(5000.0);
      wait_core(500);
      if (model.outstanding.size() < 40) fail("reads did not wait as planned");

      reset_host(MIN_RESET_CYCLES, 1, pool[24]);

      // the same tags now name other pages, local and remote
      for (int i = 25; i < 32; i++) host_read(pool[i], 2);
      host_read(pool[20], 5);
      host_read(pool[21], 33);
      wait_core(300);
      for (int i = 0; i < 20; i++)
        for (int line = 32; line < 40; line++) release_line(pool[i], line);
      wait_quiet(60000.0, "after the host reset");

      // a second host reset with responses held in the crossing
      rsp_hold_low = 1;
      for (int i = 0; i < 40; i++) host_read(pool[24 + i % 8], i);
      wait_core(400);
      reset_host(MIN_RESET_CYCLES + 3, 1, pool[25]);
      rsp_hold_low = 0;
      for (int i = 0; i < 20; i++) host_read(pool[24 + i % 8], 63 - i);
      wait_quiet(20000.0, "second host reset");

      // a host reset under running traffic, with a request and a snoop offered in the first cycle after it
      traffic_defaults();
      mix_hit = 10;
      mix_redirect = 10;
      mix_snoop = 15;
      mix_evict_filling = 3;
      rsp_ready_percent = 70;
      traffic_on = 1;
      wait_core(800);
      reset_host(MIN_RESET_CYCLES, 1, pool[26], 1);
      wait_core(800);
      traffic_on = 0;
      wait_quiet(40000.0, "host reset under traffic");
      check_registers("end of host_reset");
    endtask

    task test_ring_reset();
      logic [15:0] result;
      bit ok;
      setup_pool(32, 64);
      wait_quiet(20000.0, "setup");
      reg_write(REG_RKEY_LO, 16'h4321);
      reg_write(REG_RKEY_HI, 16'h8765);
      model.rkey = 32'h8765_4321;
      reg_write(REG_SCRATCH, 16'h2222);
      mode_switch(1);

      traffic_defaults();
      mix_hit = 10;
      mix_redirect = 10;
      mix_snoop = 10;
      dram_ready_percent = 70;
      traffic_on = 1;
      wait_core(800);

      // ring reset in the middle of a core register read
      fork
        ring_command(0, REG_CNT_MISS, 16'h0, result, ok, 0, 1);
        begin
          wait_ring(4);
          reset_ring(MIN_RESET_CYCLES, 1);
        end
      join
      expect_reg(REG_SCRATCH, 16'h0000, "SCRATCH after a ring reset");
      expect_reg(REG_RKEY_LO, 16'h4321, "RKEY_LO after a ring reset");
      wait_core(500);

      // ring reset with no command, then in the middle of a write to a ring register
      reset_ring(MIN_RESET_CYCLES + 2, 1);
      reg_write(REG_SCRATCH, 16'h3333);
      fork
        ring_command(1, REG_SCRATCH, 16'h4444, result, ok, 0, 1);
        begin
          wait_ring(1);
          reset_ring(MIN_RESET_CYCLES, 1);
        end
      join
      expect_reg(REG_SCRATCH, 16'h0000, "SCRATCH after a ring reset");
      wait_core(1000);
      traffic_on = 0;
      wait_quiet(60000.0, "ring reset traffic");
      expect_reg(REG_RKEY_HI, 16'h8765, "RKEY_HI after ring resets");
      check_registers("end of ring_reset");
    endtask

    // Ring port across a ring reset

    // Edges from the one after which a command's header is driven to those at which its header and
    // data word come back on ring_out
    task ring_timeline(input logic [15:0] header, input logic [15:0] data, input logic [15:0] header_back,
                       input logic [15:0] data_back, output int header_edge, output int data_edge);
      longint start;
      header_edge = -1;
      data_edge = -1;
      wait_ring(1);
      start = ring_cycle;
      ring_tx.push_back(header);
      ring_tx.push_back(data);
      while (data_edge < 0 && ring_cycle < start + 200) begin
        @(ring_sampled);
        if (ring_rx.size() >= 1 && header_edge < 0) header_edge = int'(ring_cycle - start);
        if (ring_rx.size() >= 2) data_edge = int'(ring_cycle - start);
      end
      if (data_edge < 0) begin
        fail($sformatf("ring command %04h got no answer", header));
      end else if (ring_rx[0] !== header_back || ring_rx[1] !== data_back) begin
        fail($sformatf("ring command %04h %04h came back as %04h %04h, expected %04h %04h", header, data, ring_rx[0],
                       ring_rx[1], header_back, data_back));
      end
      ring_rx.delete();
    endtask

    // Every sample is taken just before its clk_ring edge. An edge on the same picosecond as a change
    // of rst_ring_n is counted before the fall and after the rise, the way that cannot fail a correct node.
    task watch_ring_reset_port(string where, output ring_reset_round_t result);
      realtime fall_time;
      realtime rise_time;
      realtime ring_edges[$];
      realtime sample_times[$];
      logic sample_valid[$];
      logic [15:0] sample_data[$];
      bit done;
      realtime entry_edge;
      realtime exit_edge;
      int first_index;
      int edge_index;
      result.word_before_entry = 0;
      result.word_at_entry = 0;
      result.entry_word = '0;

      // edges and samples up to the end of the reset
      wait (rst_ring_n === 1'b0);
      fall_time = $realtime;
      rise_time = -1.0;
      done = 0;
      fork
        begin
          wait (rst_ring_n === 1'b1);
          rise_time = $realtime;
        end
        while (!done) begin
          @(posedge clk_ring);
          ring_edges.push_back($realtime);
          if (rise_time >= 0 && edge_after(ring_edges, rise_time, RING_RESET_EDGES, 1) >= 0) done = 1;
        end
        while (!done) begin
          @(ring_sampled);
          sample_times.push_back($realtime);
          sample_valid.push_back(ring_out_valid);
          sample_data.push_back(ring_out_data);
        end
      join

      entry_edge = edge_after(ring_edges, fall_time, RING_RESET_EDGES, 0);
      exit_edge = edge_after(ring_edges, rise_time, RING_RESET_EDGES, 1);
      if (entry_edge < 0 || exit_edge < 0) begin
        fail("ring port watch: too few clk_ring edges recorded around a ring reset");
        return;
      end
      first_index = 0;
      while (ring_edges[first_index] <= fall_time) first_index++;

      // each sample belongs to the first edge after it
      edge_index = 0;
      foreach (sample_times[i]) begin
        realtime edge_time;
        int edge_number;
        while (edge_index < ring_edges.size() && ring_edges[edge_index] <= sample_times[i]) edge_index++;
        if (edge_index >= ring_edges.size()) break;
        edge_time = ring_edges[edge_index];
        if (edge_time <= fall_time) continue;
        edge_number = edge_index - first_index + 1;

        if (edge_number == RING_RESET_EDGES - 1) result.word_before_entry = sample_valid[i];
        if (edge_time == entry_edge) begin
          result.word_at_entry = sample_valid[i];
          result.entry_word = sample_data[i];
        end

        // quiet from the edge after the entry up to the third edge after the rise
        if (edge_time > entry_edge && edge_time <= exit_edge && sample_valid[i] !== 1'b0) begin
          if (edge_time > rise_time) begin
            int after_rise;
            after_rise = 0;
            foreach (ring_edges[j])
              if (ring_edges[j] >= rise_time && ring_edges[j] <= edge_time) after_rise++;
            fail($sformatf("ring_out_valid high at clk_ring edge %0d after rst_ring_n rose (%s)", after_rise, where));
          end else begin
            fail($sformatf("ring_out_valid high at clk_ring edge %0d after rst_ring_n fell, %0.3f ns after the fall (%s)",
                           edge_number, edge_time - fall_time, where));
          end
        end
      end
    endtask

    task test_ring_reset_port();
      string names[4];
      logic [15:0] headers[4];
      logic [15:0] data_words[4];
      logic [15:0] headers_back[4];
      logic [15:0] data_back[4];
      int rounds;
      int entry_words;
      int entry_headers;
      int entry_data;
      int before_entry_words;

      // forwarded, local read, local write and core read
      names = '{"forwarded read", "ID read", "SCRATCH write", "CREDITS read"};
      headers[0] = {1'b0, 1'b0, 4'd1, REG_ID};
      data_words[0] = 16'h0DEA;
      headers_back[0] = {1'b0, 1'b0, 4'd0, REG_ID};
      data_back[0] = data_words[0];
      headers[1] = {1'b0, 1'b0, 4'd0, REG_ID};
      data_words[1] = 16'h0DEA;
      headers_back[1] = {1'b1, 1'b0, 4'd0, REG_ID};
      data_back[1] = ID_VALUE;
      headers[2] = {1'b0, 1'b1, 4'd0, REG_SCRATCH};
      data_words[2] = 16'h2D2D;
      headers_back[2] = {1'b1, 1'b1, 4'd0, REG_SCRATCH};
      data_back[2] = data_words[2];
      headers[3] = {1'b0, 1'b0, 4'd0, REG_CREDITS};
      data_words[3] = 16'h0DEA;
      headers_back[3] = {1'b1, 1'b0, 4'd0, REG_CREDITS};
      data_back[3] = 16'(model.credits);

      rounds = 0;
      entry_words = 0;
      entry_headers = 0;
      entry_data = 0;
      before_entry_words = 0;
      foreach (names[kind]) begin
        int header_edge;
        int data_edge;
        ring_timeline(headers[kind], data_words[kind], headers_back[kind], data_back[kind], header_edge, data_edge);
        $display("ring_reset_port %s: header back at clk_ring edge %0d after it was driven, data word at %0d",
                 names[kind], header_edge, data_edge);

        // The reset takes effect three edges after the fall, so these offsets place its first cycle at
        // every edge from the one that takes the header in to the one after the data word leaves. The
        // second pass moves each fall by half a cycle.
        for (int round = 0; round < RING_RESET_PASSES * (data_edge + 1); round++) begin
          ring_reset_round_t result;
          int step;
          int offset;
          realtime phase;
          string where;
          step = round % (data_edge + 1);
          offset = step + 1 - RING_RESET_EDGES;
          phase = 0.3 + 9.4 * ((3 * step + 5 * (round / (data_edge + 1))) % RING_RESET_PHASES) /
                  (RING_RESET_PHASES - 1);
          where = $sformatf("round %0d, %s, fall %0.2f ns into clk_ring cycle %0d of the command", rounds,
                            names[kind], phase, offset);

          // the header is driven just after edge 0 of the command
          wait_ring(1);
          fork
            begin
              wait_ring(offset < 0 ? -offset : 0);
              ring_tx.push_back(headers[kind]);
              ring_tx.push_back(data_words[kind]);
            end
            begin
              wait_ring(offset > 0 ? offset : 0);
              @(posedge clk_ring);
              #(phase);
              fork
                reset_ring(MIN_RESET_CYCLES, rounds % 2);
                watch_ring_reset_port(where, result);
              join
            end
          join

          if (result.word_at_entry) begin
            entry_words++;
            if (result.entry_word === headers_back[kind]) entry_headers++;
            else if (result.entry_word === data_back[kind]) entry_data++;
          end
          before_entry_words += result.word_before_entry;
          rounds++;
        end
      end

      // ring commands work after the resets
      reg_write(REG_SCRATCH, 16'h5AC3);
      expect_reg(REG_SCRATCH, 16'h5AC3, "SCRATCH after the ring resets");
      expect_reg(REG_ID, ID_VALUE, "ID after the ring resets");

      // The sweep must still reach the last edge at which a word may leave. Verilator 5.046 folds these
      // counters to their initial values when this check directly follows the sweep, so it comes after
      // the ring accesses.
      $display("ring_reset_port: %0d ring resets, a word leaving at the third clk_ring edge after the fall in %0d",
               rounds, entry_words);
      $display("ring_reset_port: of those a header in %0d and a data word in %0d, a word at the second edge in %0d",
               entry_headers, entry_data, before_entry_words);
      if (entry_words == 0 && before_entry_words == 0)
        fail("ring_reset_port: no ring reset met a word leaving at the second or third clk_ring edge after the fall");
      $display("FIGURE ring_reset_last_edge_words %0d", entry_words);
      check_registers("end of ring_reset_port");
    endtask

    // One reset asserted a given number of cycles after a read and a snoop are offered. The read is
    // of a local page (a redirect) or of a landed line of a filling page (data through the response
    // macros). Line 63 of the filling page is withheld so that it stays filling; after a core reset
    // its stale get is let through at once, so that no stale fill outlives the epoch's range.
    task reset_across_transfer(int kind, int offset, logic [39:0] page, int line, bit filling);
      host_read(page, line);
      host_snoop(page);
      if (kind == 0) begin
        wait_core(offset);
        reset_core(MIN_RESET_CYCLES);
        if (filling) begin
          release_line(page, 63);
          wait_core(60);
          withhold(page, 63);
        end
      end else begin
        wait_host(offset);
        reset_host(MIN_RESET_CYCLES);
      end
      host_read(page, line);
      wait_responses(5000.0, "read after a reset");
    endtask

    // Two resets asserted together, each for its minimum length
    task reset_pair(int kind);
      case (kind)
        0: fork
          reset_core(MIN_RESET_CYCLES);
          reset_host(MIN_RESET_CYCLES, 0, '0, 0, 0);
        join
        1: fork
          reset_core(MIN_RESET_CYCLES);
          reset_ring(MIN_RESET_CYCLES);
        join
        default: fork
          reset_host(MIN_RESET_CYCLES, 0, '0, 0, 0);
          reset_ring(MIN_RESET_CYCLES);
        join
      endcase
      ready_after_resets("resets in pairs");
    endtask

    task test_resets_together();
      logic [15:0] result;
      bit ok;
      logic [39:0] local_pages[$];
      setup_pool(32, 72);
      wait_quiet(20000.0, "setup");
      for (int i = 30; i < 32; i++) host_read(pool[i], 0);
      wait_quiet(20000.0, "local pages");
      local_pages.push_back(pool[30]);
      local_pages.push_back(pool[31]);
      void'(pool.pop_back());
      void'(pool.pop_back());

      // scramble: traffic with stalls on every port, a switch to 200G, then all three resets
      traffic_defaults();
      mix_hit = 10;
      mix_redirect = 10;
      mix_snoop = 10;
      mix_bad = 5;
      mix_evict_remote = 5;
      mix_evict_filling = 3;
      rsp_ready_percent = 60;
      dram_ready_percent = 60;
      fill_latency_max = 150;
      credit_delay_max = 30;
      fill_gap_percent = 20;
      traffic_on = 1;
      wait_core(rng.range(500, 1500));
      traffic_on = 0;
      mode_switch(1);
      traffic_on = 1;
      wait_core(rng.range(500, 3000));
      traffic_on = 0;
      full_reset(1);
      transport_defaults();
      wait_quiet(20000.0, "after a full reset");
      check_registers("after a full reset");
      begin
        logic [15:0] value;
        reg_read(REG_SCRATCH, value);
        if (value != 0) fail("SCRATCH not cleared by a full reset");
      end

      pool.push_back(local_pages[0]);
      pool.push_back(local_pages[1]);
      normalize_pool();
      for (int i = 30; i < 32; i++) host_read(pool[i], 5);
      void'(pool.pop_back());
      void'(pool.pop_back());
      wait_quiet(20000.0, "local pages after the full reset");
      traffic_defaults();
      traffic_on = 1;
      wait_core(1000);
      traffic_on = 0;
      wait_quiet(40000.0, "traffic after the full reset");

      // resets in pairs at their minimum lengths, with traffic in flight
      for (int kind = 0; kind < 3; kind++) begin
        traffic_on = 1;
        wait_core(rng.range(200, 600));
        traffic_on = 0;
        reset_pair(kind);
        wait_quiet(40000.0, "resets in pairs");
      end
      check_registers("after resets in pairs");

      // each reset alone at every offset across a read, a snoop and their responses, with the
      // response of the read carried without data and with data
      begin
        logic [39:0] data_page;
        data_page = pool[0];
        if (model.page_status(data_page) != PS_REMOTE) host_evict(data_page);
        wait_quiet(20000.0, "data page");
        withhold(data_page, 63);
        host_read(data_page, 5);
        wait_lines(data_page, 8);
        for (int kind = 0; kind < 2; kind++)
          for (int offset = 0; offset < 25; offset++) begin
            reset_across_transfer(kind, offset, local_pages[0], offset % 64, 0);
            reset_across_transfer(kind, offset, data_page, 5, 1);
          end
        release_line(data_page, 63);
        wait_quiet(20000.0, "crossing sweeps");
      end

      // a core reset at every core cycle of the host flush handshake, from the host reset to the
      // acknowledge falling after it
      for (int offset = 0; offset < 56; offset++) begin
        host_read(local_pages[1], offset % 64);
        fork
          reset_host(MIN_RESET_CYCLES, 0, '0, 0, 0);
          begin
            wait_core(offset);
            reset_core(MIN_RESET_CYCLES);
          end
        join
        ready_after_resets("core reset in the flush handshake");
        host_read(local_pages[1], 2);
        host_snoop(local_pages[1]);
        wait_responses(5000.0, "read after a core reset in the flush handshake");
      end

      // a second host reset at every host cycle of the first one's flush handshake
      for (int offset = 0; offset < 16; offset++) begin
        host_read(local_pages[1], offset % 64);
        reset_host(MIN_RESET_CYCLES, 0, '0, 0, 0);
        wait_host(offset);
        reset_host(MIN_RESET_CYCLES, 0, '0, 0, 0);
        ready_after_resets("second host reset in the flush handshake");
        host_read(local_pages[1], 3);
        wait_responses(5000.0, "read after two host resets");
      end
      check_registers("after the flush handshake sweeps");

      // ring and core resets at every cycle across a ring command's core access
      for (int offset = 0; offset < 24; offset++) begin
        fork
          ring_command(0, REG_MODE_STATUS, 16'h0, result, ok, 0, 1);
          begin
            wait_ring(offset);
            reset_ring(MIN_RESET_CYCLES);
          end
        join
        expect_reg(REG_MODE_STATUS, 16'(switches_expected << 8), "MODE_STATUS after a ring reset");
      end
      for (int offset = 0; offset < 48; offset++) begin
        fork
          begin
            ring_command(0, REG_MODE_STATUS, 16'h0, result, ok);
            if (ok && result != 16'(switches_expected << 8))
              fail($sformatf("MODE_STATUS %04h read across a core reset", result));
          end
          begin
            wait_ring(2);
            wait_core(offset);
            reset_core(MIN_RESET_CYCLES);
          end
        join
      end
      wait_quiet(20000.0, "reset sweeps");
      check_registers("end of resets_together");
    endtask

    task test_mode_switch();
      logic [15:0] value;
      int state;
      bit mode;
      bit refused;
      int count;
      longint responses_before;
      setup_pool(48, 80);
      wait_quiet(20000.0, "setup");

      traffic_defaults();
      mix_hit = 6;
      mix_redirect = 10;
      fill_window = 12;
      fill_latency_max = 64;
      credit_delay_max = 3;
      traffic_on = 1;
      wait_core(1500);

      // a resume while running is refused
      reg_write(REG_MODE_CTRL, 16'h0004);
      read_mode_status(state, mode, refused, count);
      if (!refused || state != MODE_RUNNING) fail("a resume while running was not refused");

      for (int round = 0; round < 4; round++) begin
        responses_before = count_responses;
        mode_switch(!mode_slow_expected, round == 0, round == 2);
        if (count_responses == responses_before) fail("no host response during a mode switch");
        wait_core(1500);
      end

      // switches soon after traffic stops, while the last fills and retire lines drain
      fill_window = 0;
      fill_latency_max = 150;
      fill_gap_percent = 20;
      dram_ready_percent = 60;
      rsp_ready_percent = 60;
      mix_snoop = 10;
      for (int round = 0; round < 16; round++) begin
        traffic_on = 1;
        wait_core(rng.range(100, 600));
        traffic_on = 0;
        wait_core(rng.range(0, 300));
        mode_switch(!mode_slow_expected, 0, 0, rng.range(0, 3));
      end
      wait_quiet(60000.0, "mode switch traffic");
      transport_defaults();
      reg_read(REG_MODE_STATUS, value);
      if (value[4]) fail("refused flag still set after accepted writes");

      // a core reset while draining returns to running in the same mode. A withheld fill
      // keeps the drain from ending.
      begin
        int state;
        bit mode;
        bit refused;
        int count;
        logic [39:0] page;
        page = pool[0];
        if (model.page_status(page) == PS_LOCAL) host_evict(page);
        wait_responses(5000.0, "eviction before the drain");
        withhold(page, 9);
        host_read(page, 8);
        wait_lines(page, 20);
        fill_ready_exempt = 1;
        reg_write(REG_MODE_CTRL, {14'd1, !mode_slow_expected});
        gets_forbidden = 1;
        wait_ring(4);
        read_mode_status(state, mode, refused, count);
        if (state != MODE_DRAINING) fail($sformatf("state %0d with a fill outstanding, expected draining", state));
        reset_core(MIN_RESET_CYCLES);
        gets_forbidden = 0;
        fill_ready_exempt = 0;
        fill_ready_free_until = core_cycle + 16;
        read_mode_status(state, mode, refused, count);
        if (state != MODE_RUNNING || mode != mode_slow_expected || count != (switches_expected % 256))
          fail($sformatf("after a core reset while draining: state %0d mode %0d count %0d", state, mode, count));
        release_line(page, 9);
        host_read(page, 9);
        wait_quiet(20000.0, "after a core reset while draining");
      end

      // switches of an idle block, polled from a few ring cycles after the request
      for (int delay = 0; delay < 8; delay++) mode_switch(!mode_slow_expected, 0, 0, delay);
      check_registers("end of mode_switch");
    endtask

    task test_random();
      setup_pool(40, 96);
      wait_quiet(20000.0, "setup");
      traffic_defaults();
      tag_random = 1;
      mix_hit = 20;
      mix_redirect = 10;
      mix_snoop = 15;
      mix_bad = 4;
      mix_evict_remote = 4;
      mix_evict_filling = 3;
      traffic_busy_limit = 20;
      rsp_ready_percent = 75;
      dram_ready_percent = 70;
      fill_latency_min = 1;
      fill_latency_max = 120;
      credit_delay_max = 25;
      fill_gap_percent = 15;
      traffic_on = 1;
      for (int round = 0; round < 24; round++) begin
        int stall;
        stall = rng.range(0, 5);
        case (stall)
          0: fill_stall = 1;
          1: credit_stall = 1;
          2: dram_stall = 1;
          3: rsp_hold_low = 1;
          default: ;
        endcase
        wait_core(rng.range(50, 400));
        fill_stall = 0;
        credit_stall = 0;
        dram_stall = 0;
        rsp_hold_low = 0;
        wait_core(rng.range(100, 600));
        if (round % 6 == 5) begin
          logic [15:0] value;
          reg_read(REG_SLOTS_BUSY, value);
          if (value[4:0] > SLOTS || value[10:5] > WAIT_ENTRIES) fail($sformatf("SLOTS_BUSY %04h", value));
        end
      end
      traffic_on = 0;
      wait_quiet(80000.0, "random traffic");
      check_registers("end of random");
    endtask

  endclass

  bench_program bench;

  initial begin : traffic
    #(0.02);
    forever begin
      @(host_sampled);
      if (traffic_on && request_queue.size() == 0 && !req_presenting) bench.traffic_step();
      if (traffic_on && snoop_queue.size() == 0 && !snp_presenting && rng.chance(mix_snoop)) begin
        int i;
        i = rng.range(0, pool.size() - 1);
        bench.host_snoop(pool[i], rng.chance(5) ? 12'(rng.range(1, 4095)) : 12'h000);
      end
    end
  end

  // Run

  initial begin : main
    int unsigned seed;
    bit random_start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    trace_gets = $test$plusargs("trace_gets");

    // A run can hold several tests, separated by commas, with a full reset between them
    test_list.delete();
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    watchdog_ns = 0;
    foreach (test_list[i])
      watchdog_ns += test_list[i] == "set_conflict" || test_list[i] == "resets_together" ? 200000.0 : 120000.0;
    rng = new(seed);
    model = new();
    mapping_counter = 27'(seed * 32'h0001_9E37);

    // The reset run starts from the state that random inputs leave without any reset,
    // and its first full reset has the minimum length.
    random_start = test_name == "resets_together";
    scramble = random_start;
    rst_core_n = scramble;
    rst_host_n = scramble;
    rst_ring_n = scramble;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ports_live = 0;
    port_slow = 0;
    core_cycle = 0;
    host_cycle = 0;
    ring_cycle = 0;
    core_reset_quiet = 0;
    host_reset_quiet = 0;
    ring_reset_quiet = 0;
    fill_ready_exempt = 1;
    fill_ready_free_until = 0;
    expect_quiet = 0;
    gets_forbidden = 0;
    bench = new();
    bench.transport_flush();
    bench.transport_defaults();
    ret_waiting = 0;
    dram_hold_reached = 0;
    dram_hold_page = '0;
    retire_watch = 0;
    req_presenting = 0;
    snp_presenting = 0;
    req_current = '0;
    snp_current = '0;
    last_request_cycle = 0;
    last_snoop_cycle = 0;
    last_accepted_time = 0;
    last_snoop_time = 0;
    tag_random = 0;
    host_max_outstanding = 120;
    req_ready_seen_low = 0;
    for (int i = 0; i < 32768; i++) tag_busy[i] = 0;
    ring_busy = 0;
    ring_abort = 0;
    tbl_shadow_valid = 0;
    count_gets = 0;
    count_fills = 0;
    count_rets = 0;
    count_responses = 0;
    measure_armed = 0;
    measure_accepted = 0;
    measure_first_edge = -1;
    miss_to_get = -1;
    traffic_on = 0;
    bench.traffic_defaults();
    #(0.02);

    if (random_start) begin
      #(1000.0 + rng.range(0, 1000));
      scramble = 0;
      host_req_valid = 0;
      host_snp_valid = 0;
      fill_valid = 0;
      get_credit = 0;
      ring_in_valid = 0;
    end
    bench.full_reset(random_start);
    foreach (test_list[i]) begin
      if (i > 0) bench.full_reset(0);
      run_test(test_list[i]);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": bench.test_workload();
      "basic": bench.test_basic();
      "same_page": bench.test_same_page();
      "set_conflict": bench.test_set_conflict();
      "slot_reuse": bench.test_slot_reuse();
      "order": bench.test_order();
      "held_reuse": bench.test_held_reuse();
      "core_reset": bench.test_core_reset();
      "core_reset_ports": bench.test_core_reset_ports();
      "core_reset_transport": bench.test_core_reset_transport();
      "host_reset": bench.test_host_reset();
      "ring_reset": bench.test_ring_reset();
      "ring_reset_port": bench.test_ring_reset_port();
      "resets_together": bench.test_resets_together();
      "mode_switch": bench.test_mode_switch();
      "random": bench.test_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
