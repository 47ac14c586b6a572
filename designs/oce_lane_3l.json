{
  "top": "oce_lane",
  "files": [
    "rtl/lib/oce_clock_gate.sv",
    "rtl/lib/oce_sram_256x32.sv",
    "rtl/lib/oce_regfile_128x64.sv",
    "rtl/lane/oce_queue.sv",
    "rtl/lane/oce_prefix_adder.sv",
    "rtl/lane/oce_carry_save_multiplier.sv",
    "rtl/lane/oce_node_input.sv",
    "rtl/lane/oce_prefetch.sv",
    "rtl/lane/oce_angular.sv",
    "rtl/lane/oce_planar.sv",
    "rtl/lane/oce_direct.sv",
    "rtl/lane/oce_bin_sequencer.sv",
    "rtl/lane/oce_coder.sv",
    "rtl/lane/oce_packer_fifo.sv",
    "rtl/lane/oce_packer.sv",
    "rtl/lane/oce_lane_regs.sv",
    "rtl/lane/oce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "array_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "helmond_oce_tb",
    "files": [
      "rtl/lib/oce_sync2.sv",
      "rtl/lib/oce_reset_sync.sv",
      "rtl/lib/oce_clock_mux.sv",
      "rtl/lib/oce_lockup_latch.sv",
      "rtl/top/oce_ahb_slave.sv",
      "rtl/top/oce_bridge.sv",
      "rtl/top/helmond_oce.sv",
      "rtl/top3l/helmond_oce_3l.sv",
      "tb/helmond_oce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_3l"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_block.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=carry",
      "+test=back_to_back",
      "+test=siblings",
      "+test=ctx_reuse",
      "+test=reload",
      "+test=ahb_errors",
      "+test=direct_shallow",
      "+test=capture"
    ],
    "defines": {
      "OCE_LANES": "3",
      "OCE_TOP": "helmond_oce_3l"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/oce_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oce_lane_3l/config.mk",
    "sdc": [
      "constraints/oce_lane_3l/func.sdc"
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
