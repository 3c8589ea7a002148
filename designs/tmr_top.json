{
  "top": "tmr_top",
  "files": [
    "rtl/tmr_pkg.sv",
    "rtl/tmr_clock_gate.sv",
    "rtl/tmr_lzc.sv",
    "rtl/tmr_rf_64x64.sv",
    "rtl/tmr_sram_32x46.sv",
    "rtl/tmr_sram_64x56.sv",
    "rtl/tmr_sram_128x64.sv",
    "rtl/tmr_sram_256x64.sv",
    "rtl/tmr_sync.sv",
    "rtl/tmr_reset_sync.sv",
    "rtl/tmr_secded_enc.sv",
    "rtl/tmr_secded_dec.sv",
    "rtl/tmr_sram_2048x39.sv",
    "rtl/tmr_handle_state.sv",
    "rtl/tmr_heap_stage.sv",
    "rtl/tmr_part_ctrl.sv",
    "rtl/tmr_part.sv",
    "rtl/tmr_ahb_regs.sv",
    "rtl/tmr_cmd_intake.sv",
    "rtl/tmr_tick.sv",
    "rtl/tmr_min_tree.sv",
    "rtl/tmr_credit_gate.sv",
    "rtl/tmr_pop_sched.sv",
    "rtl/tmr_cookie_table.sv",
    "rtl/tmr_expiry_fifo.sv",
    "rtl/tmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tmr_tb",
    "files": [
      "tb/tmr_fault_pkg.sv",
      "tb/tmr_model_pkg.sv",
      "tb/tmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=heap",
      "+test=tombstone",
      "+test=window",
      "+test=slow +hclk_phase_ps=1100",
      "+test=core_reset",
      "+test=fabric_reset +hclk_phase_ps=700",
      "+test=image +hclk_phase_ps=300",
      "+test=both_resets +seed=3 +hclk_phase_ps=1300",
      "+test=random +seed=1",
      "+test=random +seed=2 +hclk_phase_ps=900"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tmr_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "tmr_part"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
