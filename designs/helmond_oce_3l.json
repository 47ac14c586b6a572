{
  "top": "helmond_oce_3l",
  "files": [
    "build_3l/src/rtl/lib/oce_clock_gate.sv",
    "build_3l/src/rtl/lib/oce_sram_256x32.sv",
    "build_3l/src/rtl/lib/oce_regfile_128x64.sv",
    "build_3l/src/rtl/lane/oce_queue.sv",
    "build_3l/src/rtl/lane/oce_prefix_adder.sv",
    "build_3l/src/rtl/lane/oce_carry_save_multiplier.sv",
    "build_3l/src/rtl/lane/oce_node_input.sv",
    "build_3l/src/rtl/lane/oce_prefetch.sv",
    "build_3l/src/rtl/lane/oce_angular.sv",
    "build_3l/src/rtl/lane/oce_planar.sv",
    "build_3l/src/rtl/lane/oce_direct.sv",
    "build_3l/src/rtl/lane/oce_bin_sequencer.sv",
    "build_3l/src/rtl/lane/oce_coder.sv",
    "build_3l/src/rtl/lane/oce_packer_fifo.sv",
    "build_3l/src/rtl/lane/oce_packer.sv",
    "build_3l/src/rtl/lane/oce_lane_regs.sv",
    "build_3l/src/rtl/lane/oce_lane.sv",
    "build_3l/src/rtl/lib/oce_sync2.sv",
    "build_3l/src/rtl/lib/oce_reset_sync.sv",
    "build_3l/src/rtl/lib/oce_clock_mux.sv",
    "build_3l/src/rtl/lib/oce_lockup_latch.sv",
    "build_3l/src/rtl/top/oce_ahb_slave.sv",
    "build_3l/src/rtl/top/oce_bridge.sv",
    "build_3l/src/rtl/top/helmond_oce.sv",
    "build_3l/src/rtl/top3l/helmond_oce_3l.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk_0",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_2",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "helmond_oce_tb",
    "files": [
      "build_3l/src/tb/helmond_oce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build_3l/src/tests/cases_3l"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=capture",
      "+test=reserve"
    ],
    "defines": {
      "OCE_LANES": "3",
      "OCE_TOP": "helmond_oce_3l"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build_3l/src/model/oce_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "oce_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/helmond_oce_3l/config.mk",
    "sdc": [
      "constraints/helmond_oce_3l/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
