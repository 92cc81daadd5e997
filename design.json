{
  "top": "isonoe_rpf",
  "files": [
    "rtl/isonoe_rpf.sv",
    "rtl/rpf_async_fifo.sv",
    "rtl/rpf_clock_gate.sv",
    "rtl/rpf_clock_mux.sv",
    "rtl/rpf_core_regs.sv",
    "rtl/rpf_core_reset.sv",
    "rtl/rpf_host_if.sv",
    "rtl/rpf_lookup.sv",
    "rtl/rpf_mode_ctrl.sv",
    "rtl/rpf_order.sv",
    "rtl/rpf_regfile_64x64.sv",
    "rtl/rpf_reset_sync.sv",
    "rtl/rpf_response.sv",
    "rtl/rpf_retire.sv",
    "rtl/rpf_ring_node.sv",
    "rtl/rpf_rsp_fifo.sv",
    "rtl/rpf_scoreboard.sv",
    "rtl/rpf_sequencer.sv",
    "rtl/rpf_sram_256x128.sv",
    "rtl/rpf_sram_256x256.sv",
    "rtl/rpf_staging.sv",
    "rtl/rpf_sync.sv",
    "rtl/macros/fakeram7_256x256.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_slow",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isonoe_rpf_tb",
    "files": [
      "model/rpf_ref_pkg.sv",
      "tb/isonoe_rpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=same_page",
      "+test=set_conflict",
      "+test=slot_reuse",
      "+test=order,held_reuse",
      "+test=core_reset,core_reset_ports,core_reset_transport",
      "+test=host_reset",
      "+test=ring_reset,ring_reset_port",
      "+test=resets_together",
      "+test=mode_switch",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpf_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/isonoe_rpf_400g.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
