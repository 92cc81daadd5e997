`timescale 1ns/1ps

// Reference model of Isonoe-RPF as seen at its ports and registers
package rpf_ref_pkg;

  localparam int SLOTS = 12;
  localparam int CREDITS_FULL = 32;
  localparam int WAIT_ENTRIES = 32;
  localparam int LINES = 64;
  localparam realtime FOREVER = 1.0e15;

  // response status
  localparam logic [2:0] ST_DATA = 3'd0;
  localparam logic [2:0] ST_REDIRECT = 3'd1;
  localparam logic [2:0] ST_UNMAPPED = 3'd2;
  localparam logic [2:0] ST_BAD_REQUEST = 3'd3;
  localparam logic [2:0] ST_EVICT_DONE = 3'd4;
  localparam logic [2:0] ST_SNOOP_REMOTE = 3'd5;
  localparam logic [2:0] ST_SNOOP_LOCAL = 3'd6;
  localparam logic [2:0] ST_SNOOP_FILLING = 3'd7;

  // request ops
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_EVICT = 2'd1;

  // table entry states
  localparam logic [1:0] ENTRY_INVALID = 2'd0;
  localparam logic [1:0] ENTRY_REMOTE = 2'd1;
  localparam logic [1:0] ENTRY_FILLING = 2'd2;
  localparam logic [1:0] ENTRY_LOCAL = 2'd3;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_SCRATCH = 10'h001;
  localparam logic [9:0] REG_MODE_CTRL = 10'h010;
  localparam logic [9:0] REG_MODE_STATUS = 10'h011;
  localparam logic [9:0] REG_RKEY_LO = 10'h012;
  localparam logic [9:0] REG_RKEY_HI = 10'h013;
  localparam logic [9:0] REG_CREDITS = 10'h014;
  localparam logic [9:0] REG_SLOTS_BUSY = 10'h015;
  localparam logic [9:0] REG_EPOCH = 10'h016;
  localparam logic [9:0] REG_TBL_INDEX = 10'h020;
  localparam logic [9:0] REG_TBL_DATA0 = 10'h021;
  localparam logic [9:0] REG_TBL_CMD = 10'h025;
  localparam logic [9:0] REG_CNT_MISS = 10'h030;
  localparam logic [9:0] REG_CNT_FILL = 10'h031;
  localparam logic [9:0] REG_CNT_RETIRE = 10'h032;
  localparam logic [9:0] REG_CNT_DROP = 10'h033;
  localparam logic [15:0] ID_VALUE = 16'h15A7;

  // mode switch states in MODE_STATUS[3:1]
  localparam int MODE_RUNNING = 0;
  localparam int MODE_DRAINING = 1;
  localparam int MODE_DRAINED = 2;
  localparam int MODE_SWITCHING = 3;
  localparam int MODE_HELD = 4;

  // page states for the traffic generator and the outcome checks
  localparam int PS_UNMAPPED = 0;
  localparam int PS_REMOTE = 1;
  localparam int PS_LOCAL = 2;
  localparam int PS_BUSY = 3;
  localparam int PS_UNKNOWN = 4;
  localparam int PS_FILLING = 5;

  // Field helpers

  function automatic int entry_index(logic [39:0] page, int way);
    return {page[1:0], page[9:2], 1'(way)};
  endfunction

  function automatic logic [39:0] entry_page(int index, logic [63:0] entry);
    logic [10:0] position;
    position = 11'(index);
    return {entry[63:34], position[8:1], position[10:9]};
  endfunction

  function automatic logic [63:0] entry_pack(logic [29:0] tag, logic [1:0] state, logic [4:0] slot,
                                             logic [7:0] node, logic [18:0] rpage);
    return {tag, state, slot, node, rpage};
  endfunction

  function automatic logic [95:0] request_pack(logic [1:0] op, logic [14:0] tag, logic [51:0] addr,
                                               logic [7:0] node, logic [18:0] rpage);
    return {op, tag, addr, node, rpage};
  endfunction

  function automatic logic [66:0] snoop_pack(logic [14:0] tag, logic [51:0] addr);
    return {tag, addr};
  endfunction

  // Fill data of one line: a splitmix64 hash of the get's node, remote page and line.
  // The low 33 bits carry the three fields in clear to make a wrong line easy to read in a log.
  function automatic logic [511:0] line_data(logic [7:0] node, logic [18:0] rpage, logic [5:0] line);
    logic [511:0] data;
    logic [63:0] state;
    logic [63:0] mixed;
    state = {31'h5a5a_1234, node, rpage, line};
    for (int word = 0; word < 8; word++) begin
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      data[word*64 +: 64] = mixed;
    end
    data[32:0] = {node, rpage, line};
    return data;
  endfunction

  // Small random source, so that a run depends only on its seed
  class rpf_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One fetch of a page into a slot, from its critical get to its last retired line
  class fetch_record;
    logic [39:0] page;
    logic [7:0] node;
    logic [18:0] rpage;
    int slot;
    int first_line;
    int gets;
    logic [63:0] filled;
    realtime fill_time[64];
    logic [63:0] retired;
    int retires;
    realtime t_critical;
    realtime t_last_retire;
    realtime t_abandon;
    bit completed;
    bit abandoned;
  endclass

  // A mapping of a page, from the table write or eviction that made it to the one that replaced it
  class page_version;
    bit mapped;
    logic [7:0] node;
    logic [18:0] rpage;
    bit start_local;
    bit unknown;
    realtime t_start;
    realtime t_end;
    bit superseded;
    logic [63:0] asked;
    fetch_record fetches[$];
  endclass

  class page_record;
    logic [39:0] page;
    page_version versions[$];
    fetch_record active;
    int pending;
  endclass

  class host_txn;
    bit snoop;
    logic [1:0] op;
    logic [14:0] tag;
    logic [51:0] addr;
    logic [7:0] node;
    logic [18:0] rpage;
    bit bad;
    int version;
    realtime t_accept;
    page_record page;
  endclass

  // The model follows each page through its mappings and fetches from the port events alone.
  // The lookup time of a request is not seen at the ports, so a response is accepted when the
  // page could have been in the state that gives it at some time between the request and the
  // response. Data, gets, fills and retired lines are checked exactly.
  class rpf_model;
    int errors;
    int error_limit;
    realtime now;
    realtime slack_ns;

    page_record pages[logic [39:0]];
    logic [63:0] table_entry[2048];
    bit table_known[2048];
    bit table_state_known[2048];
    bit table_map_known[2048];
    bit table_slot_known[2048];
    host_txn outstanding[logic [14:0]];
    fetch_record slot_owner[SLOTS];

    int credits;
    logic [3:0] epoch;
    logic [12:0] next_seq;
    bit seq_known;
    logic [31:0] rkey;
    int cnt_miss;
    int cnt_fill;
    int cnt_retire;
    int cnt_drop;

    int total_gets;
    int total_fills;
    int total_drops;
    int total_retire_lines;
    int total_pages_retired;
    int total_responses;
    int total_discarded;

    function new();
      errors = 0;
      error_limit = 10;
      slack_ns = 150.0;
      now = 0;
      for (int i = 0; i < 2048; i++) begin
        table_known[i] = 0;
        table_state_known[i] = 0;
        table_map_known[i] = 0;
        table_slot_known[i] = 0;
        table_entry[i] = '0;
      end
      total_gets = 0;
      total_fills = 0;
      total_drops = 0;
      total_retire_lines = 0;
      total_pages_retired = 0;
      total_responses = 0;
      total_discarded = 0;
      full_reset(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR at %0.3f ns: %s", now, message);
    endfunction

    // Page records and versions

    function page_version version_from_table(logic [39:0] page, realtime t);
      page_version version;
      int way_found;
      bit known;
      version = new();
      version.t_start = t;
      version.t_end = FOREVER;
      version.asked = '0;
      way_found = -1;
      known = 1;
      for (int way = 0; way < 2; way++) begin
        int index;
        index = entry_index(page, way);
        if (!table_known[index]) known = 0;
        else if (table_entry[index][33:32] != ENTRY_INVALID && table_entry[index][63:34] == page[39:10])
          way_found = way;
      end
      version.unknown = !known && way_found < 0;
      if (way_found >= 0) begin
        logic [63:0] entry;
        entry = table_entry[entry_index(page, way_found)];
        version.mapped = 1;
        version.node = entry[26:19];
        version.rpage = entry[18:0];
        version.start_local = entry[33:32] == ENTRY_LOCAL;
      end else begin
        version.mapped = 0;
      end
      return version;
    endfunction

    function page_record page_get(logic [39:0] page);
      page_record record;
      if (pages.exists(page)) return pages[page];
      record = new();
      record.page = page;
      record.active = null;
      record.pending = 0;
      record.versions.push_back(version_from_table(page, 0));
      pages[page] = record;
      return record;
    endfunction

    function int table_way(logic [39:0] page);
      for (int way = 0; way < 2; way++) begin
        int index;
        index = entry_index(page, way);
        if (table_known[index] && table_entry[index][33:32] != ENTRY_INVALID &&
            table_entry[index][63:34] == page[39:10])
          return way;
      end
      return -1;
    endfunction

    function void table_update_state(logic [39:0] page, logic [1:0] state, int slot);
      int way;
      int index;
      way = table_way(page);
      if (way < 0) return;
      index = entry_index(page, way);
      table_entry[index][33:32] = state;
      table_entry[index][31:27] = 5'(slot);
      table_state_known[index] = 1;
      table_slot_known[index] = state == ENTRY_FILLING;
    endfunction

    // May version be in the wanted state at some time in [t_from, t_to]?
    // Each state is taken as possible from its earliest to its latest start, so outcomes
    // that depend on when a request met the pipeline are all accepted.
    function bit may_be(page_version version, int wanted, realtime t_from, realtime t_to);
      int state;
      realtime segment_start;
      if (version.unknown) return 1;
      if (!version.mapped) return wanted == PS_UNMAPPED;
      state = version.start_local ? PS_LOCAL : PS_REMOTE;
      segment_start = version.t_start;
      foreach (version.fetches[i]) begin
        fetch_record fetch;
        realtime filling_end;
        fetch = version.fetches[i];
        if (state == wanted && segment_start <= t_to && fetch.t_critical >= t_from) return 1;
        if (fetch.completed) filling_end = fetch.t_last_retire + slack_ns;
        else if (fetch.abandoned) filling_end = fetch.t_abandon + slack_ns;
        else filling_end = FOREVER;
        if (wanted == PS_FILLING && fetch.t_critical <= t_to && filling_end >= t_from) return 1;
        if (fetch.completed) begin
          state = PS_LOCAL;
          segment_start = fetch.t_last_retire;
        end else if (fetch.abandoned) begin
          state = PS_REMOTE;
          segment_start = fetch.t_abandon;
        end else begin
          return 0;
        end
      end
      return state == wanted && segment_start <= t_to && version.t_end >= t_from;
    endfunction

    function int page_status(logic [39:0] page);
      page_record record;
      page_version version;
      record = page_get(page);
      if (record.active != null || record.pending > 0) return PS_BUSY;
      version = record.versions[$];
      if (version.unknown) return PS_UNKNOWN;
      if (!version.mapped) return PS_UNMAPPED;
      if (version.fetches.size() > 0) begin
        if (version.fetches[$].completed) return PS_LOCAL;
        return PS_REMOTE;
      end
      return version.start_local ? PS_LOCAL : PS_REMOTE;
    endfunction

    function bit page_filling(logic [39:0] page);
      page_record record;
      record = page_get(page);
      return record.active != null;
    endfunction

    function int active_fetches();
      int count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_owner[slot] != null) count++;
      return count;
    endfunction

    function bit idle();
      return outstanding.size() == 0 && active_fetches() == 0;
    endfunction

    // Resets

    function void discard_host(realtime t);
      logic [14:0] tags[$];
      now = t;
      foreach (outstanding[tag]) tags.push_back(tag);
      foreach (tags[i]) begin
        host_txn txn;
        txn = outstanding[tags[i]];
        if (txn.page != null) begin
          txn.page.pending--;
          // An eviction discarded before its answer may or may not have been applied
          if (!txn.snoop && txn.op == OP_EVICT && !txn.bad &&
              txn.page.versions[txn.version].mapped) begin
            int way;
            txn.page.versions[txn.version].unknown = 1;
            if (txn.version + 1 < txn.page.versions.size())
              txn.page.versions[txn.version + 1].unknown = 1;
            way = table_way(txn.page.page);
            if (way >= 0) begin
              table_map_known[entry_index(txn.page.page, way)] = 0;
              table_state_known[entry_index(txn.page.page, way)] = 0;
              table_slot_known[entry_index(txn.page.page, way)] = 0;
            end
          end
        end
        total_discarded++;
      end
      outstanding.delete();
    endfunction

    // Fetches end at the reset; a page whose last line left just before it may or may not
    // have reached the local state in the table.
    function void abandon_fetches(realtime t_assert, realtime t);
      now = t;
      for (int slot = 0; slot < SLOTS; slot++) begin
        fetch_record fetch;
        fetch = slot_owner[slot];
        if (fetch == null) continue;
        fetch.abandoned = 1;
        fetch.t_abandon = t_assert;
        pages[fetch.page].active = null;
        slot_owner[slot] = null;
        begin
          int way;
          way = table_way(fetch.page);
          if (way >= 0) begin
            table_state_known[entry_index(fetch.page, way)] = 0;
            table_slot_known[entry_index(fetch.page, way)] = 0;
          end
        end
      end
      foreach (pages[page]) begin
        page_version version;
        version = pages[page].versions[$];
        if (version.fetches.size() > 0 && version.fetches[$].completed &&
            version.fetches[$].t_last_retire + slack_ns > t_assert) begin
          int way;
          version.unknown = 1;
          way = table_way(page);
          if (way >= 0) begin
            table_state_known[entry_index(page, way)] = 0;
            table_slot_known[entry_index(page, way)] = 0;
          end
        end
      end
    endfunction

    function void clear_core_registers();
      rkey = '0;
      cnt_miss = 0;
      cnt_fill = 0;
      cnt_retire = 0;
      cnt_drop = 0;
    endfunction

    function void full_reset(realtime t);
      discard_host(t);
      abandon_fetches(t, t);
      credits = CREDITS_FULL;
      epoch = '0;
      next_seq = '0;
      seq_known = 1;
      clear_core_registers();
    endfunction

    function void core_reset(realtime t_assert, realtime t);
      discard_host(t);
      abandon_fetches(t_assert, t);
      clear_core_registers();
    endfunction

    function void core_reset_end(realtime t);
      now = t;
      epoch = epoch + 1;
    endfunction

    // Ring table access

    function bit table_write_refused(int index);
      logic [39:0] page;
      if (!table_known[index]) return 0;
      if (table_entry[index][33:32] == ENTRY_INVALID) return 0;
      page = entry_page(index, table_entry[index]);
      return pages.exists(page) && pages[page].active != null;
    endfunction

    function void table_write(int index, logic [63:0] entry, realtime t);
      logic [39:0] old_page;
      logic [39:0] new_page;
      now = t;
      if (table_known[index] && table_entry[index][33:32] != ENTRY_INVALID) begin
        old_page = entry_page(index, table_entry[index]);
        if (pages.exists(old_page)) begin
          page_version version;
          pages[old_page].versions[$].t_end = t;
          pages[old_page].versions[$].superseded = 1;
          version = new();
          version.mapped = 0;
          version.t_start = t;
          version.t_end = FOREVER;
          version.asked = '0;
          pages[old_page].versions.push_back(version);
        end
      end
      table_entry[index] = entry;
      table_known[index] = 1;
      table_state_known[index] = 1;
      table_map_known[index] = 1;
      table_slot_known[index] = 1;
      if (entry[33:32] != ENTRY_INVALID) begin
        new_page = entry_page(index, entry);
        if (pages.exists(new_page)) begin
          pages[new_page].versions[$].t_end = t;
          pages[new_page].versions[$].superseded = 1;
          pages[new_page].versions.push_back(version_from_table(new_page, t));
        end
      end
    endfunction

    function logic [63:0] table_expected(int index, output logic [63:0] mask);
      mask = '1;
      if (!table_known[index]) mask = '0;
      if (!table_state_known[index]) mask[33:32] = '0;
      if (!table_slot_known[index]) mask[31:27] = '0;
      if (!table_map_known[index]) mask[26:0] = '0;
      return table_entry[index];
    endfunction

    // Host port

    function void host_request(logic [95:0] data, realtime t);
      host_txn txn;
      now = t;
      txn = new();
      txn.snoop = 0;
      {txn.op, txn.tag, txn.addr, txn.node, txn.rpage} = data;
      txn.t_accept = t;
      txn.page = null;
      txn.bad = txn.op[1] || (txn.op == OP_READ && txn.addr[5:0] != 0) ||
                (txn.op == OP_EVICT && txn.addr[11:0] != 0);
      if (outstanding.exists(txn.tag)) fail($sformatf("bench reused tag %0h while outstanding", txn.tag));
      if (!txn.bad) begin
        page_record record;
        page_version last;
        record = page_get(txn.addr[51:12]);
        txn.page = record;
        record.pending++;
        txn.version = record.versions.size() - 1;
        last = record.versions[$];
        if (txn.op == OP_READ) begin
          last.asked[txn.addr[11:6]] = 1;
        end else if (last.mapped) begin
          page_version next;
          next = new();
          next.mapped = 1;
          next.node = txn.node;
          next.rpage = txn.rpage;
          next.start_local = 0;
          next.unknown = 0;
          next.t_start = t;
          next.t_end = FOREVER;
          next.asked = '0;
          record.versions.push_back(next);
        end
      end
      outstanding[txn.tag] = txn;
    endfunction

    function void host_snoop(logic [66:0] data, realtime t);
      host_txn txn;
      now = t;
      txn = new();
      txn.snoop = 1;
      {txn.tag, txn.addr} = data;
      txn.t_accept = t;
      txn.bad = txn.addr[11:0] != 0;
      txn.page = null;
      if (outstanding.exists(txn.tag)) fail($sformatf("bench reused tag %0h while outstanding", txn.tag));
      if (!txn.bad) begin
        txn.page = page_get(txn.addr[51:12]);
        txn.page.pending++;
      end
      outstanding[txn.tag] = txn;
    endfunction

    function string describe(host_txn txn);
      string kind;
      if (txn.snoop) kind = "snoop";
      else if (txn.op == OP_READ) kind = "read";
      else if (txn.op == OP_EVICT) kind = "eviction";
      else kind = "undefined op";
      return $sformatf("%s tag %0h addr %0h", kind, txn.tag, txn.addr);
    endfunction

    function bit fill_seen(page_version version, int line, realtime t_from, realtime t_to);
      foreach (version.fetches[i]) begin
        fetch_record fetch;
        fetch = version.fetches[i];
        if (fetch.abandoned && fetch.t_abandon < t_from) continue;
        if (fetch.filled[line] && fetch.fill_time[line] <= t_to) return 1;
      end
      return 0;
    endfunction

    function void check_read(host_txn txn, logic [2:0] status, logic [511:0] data, realtime t);
      page_version version;
      int line;
      line = txn.addr[11:6];
      version = txn.page.versions[txn.version];
      if (version.unknown) begin
        bit matched;
        matched = 0;
        if (status == ST_REDIRECT) return;
        if (status != ST_DATA) begin
          fail($sformatf("%s: status %0d for a page of unknown state", describe(txn), status));
          return;
        end
        foreach (txn.page.versions[i])
          if (txn.page.versions[i].mapped &&
              data == line_data(txn.page.versions[i].node, txn.page.versions[i].rpage, 6'(line)) &&
              fill_seen(txn.page.versions[i], line, 0, t))
            matched = 1;
        if (!matched) fail($sformatf("%s: DATA matches no fetch of the page", describe(txn)));
        return;
      end
      if (!version.mapped) begin
        if (status != ST_UNMAPPED)
          fail($sformatf("%s: status %0d, expected UNMAPPED", describe(txn), status));
        return;
      end
      case (status)
        ST_DATA: begin
          if (!may_be(version, PS_REMOTE, txn.t_accept, t) && !may_be(version, PS_FILLING, txn.t_accept, t))
            fail($sformatf("%s: DATA for a page that was local throughout", describe(txn)));
          if (data !== line_data(version.node, version.rpage, 6'(line)))
            fail($sformatf("%s: DATA %0h... differs from node %0h rpage %0h line %0d", describe(txn),
                           data[63:0], version.node, version.rpage, line));
          else if (!fill_seen(version, line, txn.t_accept, t))
            fail($sformatf("%s: DATA before its line was filled", describe(txn)));
        end
        ST_REDIRECT: begin
          if (!may_be(version, PS_LOCAL, txn.t_accept, t))
            fail($sformatf("%s: REDIRECT for a page that was never local while the read waited", describe(txn)));
        end
        default: fail($sformatf("%s: status %0d for a read of a mapped page", describe(txn), status));
      endcase
    endfunction

    function void check_eviction(host_txn txn, logic [2:0] status, realtime t);
      page_version version;
      version = txn.page.versions[txn.version];
      if (!version.mapped && !version.unknown) begin
        if (status != ST_UNMAPPED)
          fail($sformatf("%s: status %0d, expected UNMAPPED", describe(txn), status));
        return;
      end
      if (status != ST_EVICT_DONE) begin
        if (!(version.unknown && status == ST_UNMAPPED))
          fail($sformatf("%s: status %0d, expected EVICT_DONE", describe(txn), status));
        return;
      end
      foreach (version.fetches[i])
        if (!version.fetches[i].completed && !version.fetches[i].abandoned)
          fail($sformatf("%s: EVICT_DONE while the page is still filling", describe(txn)));
      version.t_end = t;
      version.superseded = 1;
      if (txn.version + 1 < txn.page.versions.size()) begin
        page_version next;
        int way;
        next = txn.page.versions[txn.version + 1];
        next.unknown = 0;
        way = table_way(txn.page.page);
        if (way >= 0) begin
          int index;
          index = entry_index(txn.page.page, way);
          table_entry[index][33:32] = ENTRY_REMOTE;
          table_entry[index][31:27] = 5'd0;
          table_entry[index][26:0] = {next.node, next.rpage};
          table_state_known[index] = 1;
          table_slot_known[index] = 1;
          table_map_known[index] = 1;
        end
      end
    endfunction

    function void check_snoop(host_txn txn, logic [2:0] status, realtime t);
      bit remote_possible;
      bit local_possible;
      if (txn.bad) begin
        if (status != ST_BAD_REQUEST)
          fail($sformatf("%s: status %0d, expected BAD_REQUEST", describe(txn), status));
        return;
      end
      remote_possible = 0;
      local_possible = 0;
      foreach (txn.page.versions[i]) begin
        page_version version;
        version = txn.page.versions[i];
        if (version.t_start > t || version.t_end < txn.t_accept) continue;
        if (version.unknown) begin
          remote_possible = 1;
          local_possible = 1;
        end else if (!version.mapped) begin
          remote_possible = 1;
        end else begin
          if (may_be(version, PS_REMOTE, txn.t_accept, t)) remote_possible = 1;
          if (may_be(version, PS_LOCAL, txn.t_accept, t)) local_possible = 1;
        end
      end
      if (status == ST_SNOOP_FILLING)
        fail($sformatf("%s: SNOOP_FILLING, the snoop was answered before its page retired", describe(txn)));
      else if (status == ST_SNOOP_REMOTE && !remote_possible)
        fail($sformatf("%s: SNOOP_REMOTE but the page was never remote or unmapped while it waited", describe(txn)));
      else if (status == ST_SNOOP_LOCAL && !local_possible)
        fail($sformatf("%s: SNOOP_LOCAL but the page was never local while it waited", describe(txn)));
      else if (status != ST_SNOOP_REMOTE && status != ST_SNOOP_LOCAL)
        fail($sformatf("%s: status %0d for a snoop", describe(txn), status));
    endfunction

    function void host_response(logic [14:0] tag, logic [2:0] status, logic [511:0] data, realtime t);
      host_txn txn;
      now = t;
      total_responses++;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("response with tag %0h status %0d answers no outstanding request", tag, status));
        return;
      end
      txn = outstanding[tag];
      outstanding.delete(tag);
      if (txn.page != null) txn.page.pending--;
      if (txn.snoop) check_snoop(txn, status, t);
      else if (txn.bad) begin
        if (status != ST_BAD_REQUEST)
          fail($sformatf("%s: status %0d, expected BAD_REQUEST", describe(txn), status));
      end else if (txn.op == OP_READ) check_read(txn, status, data, t);
      else check_eviction(txn, status, t);
    endfunction

    // Get, credit, fill and retire ports

    function void get_sent(logic [127:0] get, realtime t);
      logic [3:0] get_epoch;
      logic [4:0] slot;
      logic [5:0] line;
      bit critical;
      logic [7:0] node;
      logic [18:0] rpage;
      logic [39:0] page;
      logic [31:0] get_rkey;
      logic [12:0] seq;
      now = t;
      {get_epoch, slot, line, critical, node, rpage, page, get_rkey, seq} = get;
      total_gets++;
      if (credits <= 0) fail("get sent without a credit");
      else credits--;
      if (seq_known && seq != next_seq) fail($sformatf("get seq %0d, expected %0d", seq, next_seq));
      next_seq = seq + 1;
      seq_known = 1;
      if (get_epoch != epoch) fail($sformatf("get epoch %0d, expected %0d", get_epoch, epoch));
      if (get_rkey != rkey) fail($sformatf("get rkey %0h, expected %0h", get_rkey, rkey));
      if (slot >= SLOTS) begin
        fail($sformatf("get for slot %0d", slot));
        return;
      end
      if (critical) begin
        page_record record;
        fetch_record fetch;
        int found;
        if (slot_owner[slot] != null)
          fail($sformatf("critical get of page %0h takes slot %0d, still held by page %0h",
                         page, slot, slot_owner[slot].page));
        record = page_get(page);
        if (record.active != null) fail($sformatf("page %0h takes a second slot", page));
        found = -1;
        for (int i = record.versions.size() - 1; i >= 0; i--)
          if (found < 0 && record.versions[i].mapped && record.versions[i].node == node &&
              record.versions[i].rpage == rpage)
            found = i;
        if (found < 0) begin
          fail($sformatf("get of page %0h with node %0h rpage %0h, no mapping of the page", page, node, rpage));
          found = record.versions.size() - 1;
        end else begin
          page_version version;
          version = record.versions[found];
          if (version.superseded) fail($sformatf("get of page %0h uses a mapping already evicted", page));
          if (!version.unknown && version.fetches.size() > 0 && version.fetches[$].completed)
            fail($sformatf("page %0h fetched again while local", page));
          if (!version.unknown && version.fetches.size() == 0 && version.start_local)
            fail($sformatf("page %0h fetched while local", page));
          if (!version.unknown && !version.asked[line])
            fail($sformatf("critical get of page %0h line %0d, which no read asked for", page, line));
        end
        fetch = new();
        fetch.page = page;
        fetch.node = node;
        fetch.rpage = rpage;
        fetch.slot = slot;
        fetch.first_line = line;
        fetch.gets = 1;
        fetch.filled = '0;
        fetch.retired = '0;
        fetch.retires = 0;
        fetch.t_critical = t;
        fetch.completed = 0;
        fetch.abandoned = 0;
        record.versions[found].fetches.push_back(fetch);
        record.active = fetch;
        slot_owner[slot] = fetch;
        cnt_miss++;
        table_update_state(page, ENTRY_FILLING, slot);
      end else begin
        fetch_record fetch;
        fetch = slot_owner[slot];
        if (fetch == null) begin
          fail($sformatf("get of page %0h line %0d for slot %0d, which holds no page", page, line, slot));
          return;
        end
        if (page != fetch.page || node != fetch.node || rpage != fetch.rpage)
          fail($sformatf("get for slot %0d names page %0h node %0h rpage %0h, slot holds %0h %0h %0h",
                         slot, page, node, rpage, fetch.page, fetch.node, fetch.rpage));
        if (fetch.gets >= LINES)
          fail($sformatf("more than 64 gets for page %0h", fetch.page));
        else if (line != 6'(fetch.first_line + fetch.gets))
          fail($sformatf("get of page %0h line %0d, expected line %0d", fetch.page, line,
                         6'(fetch.first_line + fetch.gets)));
        fetch.gets++;
      end
    endfunction

    function void credit_returned(realtime t);
      now = t;
      credits++;
      if (credits > CREDITS_FULL) fail("bench returned more credits than gets");
    endfunction

    function void fill_accepted(logic [14:0] tag, realtime t);
      fetch_record fetch;
      int slot;
      int line;
      now = t;
      if (tag[14:11] != epoch) begin
        cnt_drop++;
        total_drops++;
        return;
      end
      slot = tag[10:6];
      line = tag[5:0];
      fetch = slot < SLOTS ? slot_owner[slot] : null;
      total_fills++;
      cnt_fill++;
      if (fetch == null) begin
        fail($sformatf("fill for slot %0d line %0d accepted with no page in the slot", slot, line));
        return;
      end
      if (fetch.filled[line]) fail($sformatf("second fill of page %0h line %0d", fetch.page, line));
      fetch.filled[line] = 1;
      fetch.fill_time[line] = t;
    endfunction

    function void retire_accepted(logic [45:0] addr, bit last, logic [511:0] data, realtime t);
      page_record record;
      fetch_record fetch;
      logic [39:0] page;
      int line;
      now = t;
      page = addr[45:6];
      line = addr[5:0];
      total_retire_lines++;
      record = pages.exists(page) ? pages[page] : null;
      fetch = record != null ? record.active : null;
      if (fetch == null) begin
        fail($sformatf("retire of page %0h line %0d, which is not filling", page, line));
        return;
      end
      if (fetch.filled != '1)
        fail($sformatf("retire of page %0h before all its lines landed (%0h)", page, fetch.filled));
      if (fetch.retired[line]) fail($sformatf("page %0h line %0d retired twice", page, line));
      if (data !== line_data(fetch.node, fetch.rpage, 6'(line)))
        fail($sformatf("retire data of page %0h line %0d differs from its fill", page, line));
      fetch.retired[line] = 1;
      fetch.retires++;
      if (last != (fetch.retires == LINES))
        fail($sformatf("ret_last %0d on line %0d of page %0h, the page's %0d retired line",
                       last, line, page, fetch.retires));
      if (fetch.retires == LINES) begin
        fetch.completed = 1;
        fetch.t_last_retire = t;
        slot_owner[fetch.slot] = null;
        record.active = null;
        cnt_retire++;
        total_pages_retired++;
        table_update_state(page, ENTRY_LOCAL, 0);
      end
    endfunction

    function string summary();
      return $sformatf("gets %0d fills %0d drops %0d retired lines %0d pages %0d responses %0d discarded %0d",
                       total_gets, total_fills, total_drops, total_retire_lines, total_pages_retired,
                       total_responses, total_discarded);
    endfunction
  endclass

endpackage
