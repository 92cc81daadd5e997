// Unit testbench of rpf_ring_node: a chain of two nodes, each with its own core
// register model, under ring and core resets
`timescale 1ps / 1ps

module rpf_ring_node_tb;

  logic clk_ring;
  logic clk_core;
  logic ring_rst;
  logic ring_rst_pin_n;
  logic ring_rst_synced;
  logic core_rst;

  // The nodes see the ring reset through its synchronizer, as in the block
  assign ring_rst_pin_n = ~ring_rst;
  rpf_reset_sync ring_reset_sync (.clk(clk_ring), .rst_n_pin(ring_rst_pin_n), .rst(ring_rst_synced));

  logic        in_valid;
  logic [15:0] in_data;
  logic        middle_valid;
  logic [15:0] middle_data;
  logic        out_valid;
  logic [15:0] out_data;

  logic        reg_valid [2];
  logic        reg_write [2];
  logic [9:0]  reg_address [2];
  logic [15:0] reg_write_data [2];
  logic        reg_done [2];
  logic [15:0] reg_read_data [2];

  rpf_ring_node node0 (
    .clk_ring(clk_ring), .ring_rst(ring_rst_synced), .clk_core(clk_core), .core_rst(core_rst),
    .ring_in_valid(in_valid), .ring_in_data(in_data),
    .ring_out_valid(middle_valid), .ring_out_data(middle_data),
    .reg_valid(reg_valid[0]), .reg_write(reg_write[0]), .reg_address(reg_address[0]),
    .reg_write_data(reg_write_data[0]), .reg_done(reg_done[0]), .reg_read_data(reg_read_data[0])
  );

  rpf_ring_node node1 (
    .clk_ring(clk_ring), .ring_rst(ring_rst_synced), .clk_core(clk_core), .core_rst(core_rst),
    .ring_in_valid(middle_valid), .ring_in_data(middle_data),
    .ring_out_valid(out_valid), .ring_out_data(out_data),
    .reg_valid(reg_valid[1]), .reg_write(reg_write[1]), .reg_address(reg_address[1]),
    .reg_write_data(reg_write_data[1]), .reg_done(reg_done[1]), .reg_read_data(reg_read_data[1])
  );

  initial begin
    clk_ring = 1'b0;
    forever #5000 clk_ring = ~clk_ring;
  end

  initial begin
    clk_core = 1'b0;
    #($urandom_range(1000, 1));
    forever #555.5 clk_core = ~clk_core;
  end

  int errors = 0;

  // Core register models, one access at a time, answered after a random delay
  logic [15:0] core_register [2][1024];
  int          core_accesses [2];
  bit          long_delays = 1'b0;
  bit          allow_repeat = 1'b0;

  for (genvar n = 0; n < 2; n++) begin : g_core
    logic        busy;
    int          countdown;
    logic        write_q;
    logic [9:0]  address_q;
    logic [15:0] data_q;
    logic        immediate;

    // An immediate answer comes in the cycle of reg_valid itself
    assign reg_done[n] = (busy && countdown == 0) || (reg_valid[n] && immediate);
    assign reg_read_data[n] = busy ? core_register[n][address_q] : core_register[n][reg_address[n]];

    always @(posedge clk_core) begin
      immediate <= ($urandom_range(9) == 0) && !allow_repeat;
      if (core_rst) begin
        busy <= 1'b0;
      end else begin
        if (reg_valid[n]) begin
          core_accesses[n]++;
          if (busy) begin
            $display("ERROR: %0t node %0d reg_valid while an access is open", $time, n);
            errors++;
          end
          if (reg_address[n] < 10'h010) begin
            $display("ERROR: %0t node %0d core access to local address %h", $time, n, reg_address[n]);
            errors++;
          end
          if (immediate) begin
            if (reg_write[n]) core_register[n][reg_address[n]] <= reg_write_data[n];
          end else begin
            busy <= 1'b1;
            countdown <= long_delays ? $urandom_range(400, 1) : $urandom_range(30, 1);
            write_q <= reg_write[n];
            address_q <= reg_address[n];
            data_q <= reg_write_data[n];
          end
        end else if (busy) begin
          if (countdown == 0) begin
            busy <= 1'b0;
            if (write_q) core_register[n][address_q] <= data_q;
          end else begin
            countdown <= countdown - 1;
          end
        end
      end
    end
  end

  // Ring driver and receiver
  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  logic [15:0] received [$];

  always @(posedge clk_ring) begin
    if (out_valid) received.push_back(out_data);
  end

  task automatic send_word(input logic [15:0] word);
    @(posedge clk_ring);
    in_valid <= 1'b1;
    in_data <= word;
  endtask

  task automatic send_idle();
    @(posedge clk_ring);
    in_valid <= 1'b0;
    in_data <= 16'($urandom);
  endtask

  function automatic logic [15:0] header_word(bit done, bit write, int hops, logic [9:0] address);
    return {done, write, 4'(hops), address};
  endfunction

  // One command out and its two words back
  task automatic command(input bit write, input int hops, input logic [9:0] address, input logic [15:0] data,
                         output logic [15:0] header_back, output logic [15:0] data_back, input int timeout_cycles);
    received.delete();
    send_word(header_word(1'b0, write, hops, address));
    send_word(data);
    send_idle();
    for (int cycle = 0; cycle < timeout_cycles && received.size() < 2; cycle++) begin
      @(posedge clk_ring);
    end
    #1;
    if (received.size() != 2) begin
      $display("ERROR: %0t command %h got %0d words back", $time, header_word(1'b0, write, hops, address),
               received.size());
      errors++;
      header_back = 'x;
      data_back = 'x;
    end else begin
      header_back = received[0];
      data_back = received[1];
    end
  endtask

  // Expected register values as software sees them
  logic [15:0] scratch_model [2];

  task automatic check_access(input bit write, input int node, input logic [9:0] address, input logic [15:0] data);
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] expected_header;
    logic [15:0] expected_data;
    int accesses_before;
    accesses_before = node < 2 ? core_accesses[node] : 0;
    command(write, node, address, data, header_back, data_back, 2000);

    if (node >= 2) begin
      expected_header = header_word(1'b0, write, node - 2, address);
      expected_data = data;
    end else begin
      expected_header = header_word(1'b1, write, 0, address);
      if (write) begin
        expected_data = data;
        if (address == 10'h001) scratch_model[node] = data;
      end else if (address == 10'h000) begin
        expected_data = 16'h15a7;
      end else if (address == 10'h001) begin
        expected_data = scratch_model[node];
      end else if (address < 10'h010) begin
        expected_data = '0;
      end else begin
        expected_data = core_register[node][address];
      end
    end

    if (header_back !== expected_header || data_back !== expected_data) begin
      $display("ERROR: %0t %s node %0d address %h: got %h %h, expected %h %h", $time, write ? "write" : "read",
               node, address, header_back, data_back, expected_header, expected_data);
      errors++;
    end
    if (node < 2 && address >= 10'h010 &&
        !(core_accesses[node] == accesses_before + 1 || (allow_repeat && core_accesses[node] == accesses_before + 2))) begin
      $display("ERROR: %0t node %0d made %0d core accesses for one command", $time, node,
               core_accesses[node] - accesses_before);
      errors++;
    end
  endtask

  function automatic logic [9:0] random_address();
    case ($urandom_range(3))
      0: return 10'($urandom_range(15));
      1: return 10'($urandom_range(2, 0));
      default: return 10'($urandom_range(1023, 16));
    endcase
  endfunction

  // Commands already carried out pass both nodes unchanged, back to back
  task automatic check_pass_through(input int count);
    logic [15:0] words [$];
    received.delete();
    for (int i = 0; i < count; i++) begin
      logic [15:0] head;
      logic [15:0] data;
      head = header_word(1'b1, 1'($urandom), $urandom_range(15), 10'($urandom));
      data = 16'($urandom);
      words.push_back(head);
      words.push_back(data);
      send_word(head);
      send_word(data);
    end
    send_idle();
    repeat (20) @(posedge clk_ring);
    #1;
    if (received.size() != words.size()) begin
      $display("ERROR: %0t pass-through returned %0d of %0d words", $time, received.size(), words.size());
      errors++;
    end else begin
      foreach (words[i]) begin
        if (received[i] !== words[i]) begin
          $display("ERROR: %0t pass-through word %0d is %h, expected %h", $time, i, received[i], words[i]);
          errors++;
        end
      end
    end
  endtask

  task automatic random_commands(input int count);
    repeat (count) begin
      check_access(1'($urandom), $urandom_range(3) == 3 ? $urandom_range(15, 2) : $urandom_range(1),
                   random_address(), 16'($urandom));
      repeat ($urandom_range(3)) send_idle();
    end
  endtask

  // Resets of the chain, lengths in cycles of the own clock
  int reset_cycles;

  task automatic ring_reset_pulse();
    @(posedge clk_ring);
    ring_rst <= 1'b1;
    repeat (reset_cycles) @(posedge clk_ring);
    ring_rst <= 1'b0;
    scratch_model[0] = '0;
    scratch_model[1] = '0;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk_core);
    core_rst <= 1'b1;
    repeat (reset_cycles) @(posedge clk_core);
    core_rst <= 1'b0;
  endtask

  initial begin
    logic [15:0] header_back;
    logic [15:0] data_back;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 32;
    foreach (core_register[n, a]) core_register[n][a] = 16'($urandom);
    ring_rst = 1'b1;
    core_rst = 1'b1;
    repeat (40) @(posedge clk_ring);
    ring_rst = 1'b0;
    core_rst = 1'b0;
    scratch_model[0] = '0;
    scratch_model[1] = '0;

    // Local and core registers on both nodes, and commands that pass the chain
    check_access(1'b0, 0, 10'h000, 16'h0);
    check_access(1'b0, 1, 10'h000, 16'h0);
    check_access(1'b0, 0, 10'h001, 16'h0);
    check_access(1'b1, 0, 10'h001, 16'hbeef);
    check_access(1'b1, 1, 10'h001, 16'h1234);
    check_access(1'b0, 0, 10'h001, 16'h0);
    check_access(1'b0, 1, 10'h001, 16'h0);
    check_access(1'b1, 0, 10'h000, 16'hffff);
    check_access(1'b0, 0, 10'h000, 16'h0);
    check_access(1'b1, 1, 10'h00f, 16'h5555);
    check_access(1'b0, 1, 10'h00f, 16'h0);
    check_access(1'b1, 0, 10'h010, 16'h0bad);
    check_access(1'b0, 0, 10'h010, 16'h0);
    check_access(1'b0, 1, 10'h3ff, 16'h0);
    check_access(1'b1, 1, 10'h3ff, 16'hcafe);
    check_access(1'b0, 1, 10'h3ff, 16'h0);
    check_access(1'b0, 5, 10'h011, 16'h7777);
    check_pass_through(8);
    random_commands(300);

    // Slow core answers
    long_delays = 1'b1;
    random_commands(40);
    long_delays = 1'b0;

    // A core reset during a core access repeats the access after it
    for (int round = 0; round < 20; round++) begin
      logic [9:0] address;
      logic [15:0] value;
      int node;
      address = 10'($urandom_range(1023, 16));
      node = $urandom_range(1);
      value = 16'($urandom);
      long_delays = 1'b1;
      allow_repeat = 1'b1;
      fork
        check_access(1'b1, node, address, value);
        begin
          wait (node == 0 ? g_core[0].busy : g_core[1].busy);
          repeat ($urandom_range(20)) @(posedge clk_core);
          core_reset_pulse();
        end
      join
      long_delays = 1'b0;
      allow_repeat = 1'b0;
      check_access(1'b0, node, address, 16'h0);
    end

    // A ring reset abandons the command. The next command, on the first cycle after
    // the reset, gets its own answer even while the core still finishes the old one.
    // A reset shorter than the specified 32 cycles may instead leave the command whole,
    // so its answer, if any, is awaited and checked before the next command.
    for (int round = 0; round < 40; round++) begin
      logic [9:0] cut_address;
      cut_address = 10'($urandom_range(1023, 16));
      long_delays = round % 2 == 0;
      received.delete();
      fork
        begin
          send_word(header_word(1'b0, 1'b0, round % 2, cut_address));
          send_word(16'h0);
          send_idle();
        end
        begin
          repeat ($urandom_range(12, 1)) @(posedge clk_ring);
          ring_reset_pulse();
        end
      join
      if (reset_cycles < 32) begin
        repeat (200) @(posedge clk_ring);
        #1;
        if (received.size() == 2) begin
          if (received[0] !== header_word(1'b1, 1'b0, 0, cut_address) ||
              received[1] !== core_register[round % 2][cut_address]) begin
            $display("ERROR: %0t command kept by a short ring reset answered %h %h", $time, received[0],
                     received[1]);
            errors++;
          end
        end else if (received.size() != 0) begin
          $display("ERROR: %0t %0d words came back after a short ring reset", $time, received.size());
          errors++;
        end
      end
      long_delays = 1'b0;
      check_access(1'($urandom), $urandom_range(1), random_address(), 16'($urandom));
      check_access(1'b0, $urandom_range(1), random_address(), 16'($urandom));
    end

    // Both resets together, then traffic at once
    fork
      ring_reset_pulse();
      core_reset_pulse();
    join
    random_commands(50);
    check_pass_through(6);

    $display("FIGURE ring_core_accesses %0d %0d", core_accesses[0], core_accesses[1]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("UNIT FAIL, watchdog");
    $finish;
  end

endmodule
