// Mode-switch run of the testbench on the routed netlist, with SDF delays on the clock mux path (Verilator)

`timescale 1fs/1fs

// Delay of one pin on the mux path, inertial like a path delay: a change that
// comes back before its delay has run out cancels the pending edge
module rpf_sdf_delay (
  input logic a,
  input int unsigned rise_fs,
  input int unsigned fall_fs,
  output logic y
);

  int unsigned serial;

  always @(a) begin
    int unsigned mine;
    longint wait_fs;
    serial++;
    mine = serial;
    wait_fs = a ? rise_fs : fall_fs;
    fork
      automatic int unsigned pending = mine;
      automatic logic value = a;
      automatic longint delay = wait_fs;
      begin
        #(delay);
        if (pending == serial) y = value;
      end
    join_none
  end

  // Outputs that never change after time 0 (ties, held inputs) get no event
  initial begin
    #1;
    serial++;
    y = a;
  end

endmodule

`timescale 1ns/1fs

// Event log in the format of the RTL run, from the mux output net and the ports
module mode_switch_routed;

  isonoe_rpf_tb bench ();

  `include "mode_switch_log.svh"

  wire clk_core = bench.dut.probe_clk_core;
  wire select_slow = bench.dut.probe_select_slow;

  // Mux output, and the select that drives it
  always @(clk_core) $display("MS clock %0d %b", femtoseconds(), clk_core);
  always @(select_slow) $display("MS select %0d %b", femtoseconds(), select_slow);

  // Reset pins
  always @(bench.rst_core_n) $display("MS reset %0d core %b", femtoseconds(), bench.rst_core_n);
  always @(bench.rst_host_n) $display("MS reset %0d host %b", femtoseconds(), bench.rst_host_n);
  always @(bench.rst_ring_n) $display("MS reset %0d ring %b", femtoseconds(), bench.rst_ring_n);

  // Ports, where the testbench samples them just ahead of the edge. The
  // netlist's flops start at random values, so nothing is logged before the
  // first reset has ended.
  bit released;

  initial released = 0;

  always @(bench.core_sampled) begin
    if (released && bench.get_valid)
      $display("MS get %0d %h %b %h", femtoseconds(), bench.get_data[127:113], bench.get_data[112],
               bench.get_data[84:45]);
    if (released && bench.fill_valid && bench.fill_ready)
      $display("MS fill %0d %h %h", femtoseconds(), bench.fill_tag, fold(bench.fill_data));
    if (released && bench.ret_valid && bench.ret_ready)
      $display("MS retire %0d %h %b %h", femtoseconds(), bench.ret_addr, bench.ret_last, fold(bench.ret_data));
  end

  always @(bench.host_sampled) begin
    if (released && bench.host_req_valid && bench.host_req_ready)
      $display("MS request %0d %h %0d %h", femtoseconds(), bench.host_req_data[93:79], bench.host_req_data[95:94],
               bench.host_req_data[78:27]);
    if (released && bench.host_snp_valid && bench.host_snp_ready)
      $display("MS snoop %0d %h %h", femtoseconds(), bench.host_snp_data[66:52], bench.host_snp_data[51:0]);
    if (released && bench.host_rsp_valid && bench.host_rsp_ready)
      $display("MS response %0d %h %0d %h", femtoseconds(), bench.host_rsp_tag, bench.host_rsp_status,
               fold(bench.host_rsp_data));
  end

  // End of the short run
  // The bench's mode_switch test has no shorter form, so the run stops after
  // the first switch to 200G and back, once clk_core has run the given number
  // of cycles on clk_fast again with traffic still on.
  int changes;
  int cycles_after;
  int stop_cycles;
  logic select_seen;

  initial begin
    changes = 0;
    cycles_after = 0;
    if (!$value$plusargs("stop_cycles=%d", stop_cycles)) stop_cycles = 0;
  end

  // Changes are counted from the end of the first core reset
  always @(posedge bench.rst_core_n) begin
    if (!released) select_seen = select_slow;
    released = 1;
  end

  always @(select_slow) begin
    if (released && select_slow !== select_seen) changes++;
    select_seen = select_slow;
  end

  always @(posedge clk_core) begin
    if (stop_cycles > 0 && changes >= 2) begin
      cycles_after++;
      if (cycles_after == stop_cycles) begin
        $display("ROUTED stop %0d after %0d select changes and %0d core cycles", femtoseconds(), changes,
                 cycles_after);
        $finish;
      end
    end
  end

endmodule
