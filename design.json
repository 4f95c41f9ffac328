{
  "top": "mbin_top",
  "files": [
    "rtl/lib/mbin_clock_gate.sv",
    "rtl/lib/mbin_reset_sync.sv",
    "rtl/lib/mbin_sram_256x64.sv",
    "rtl/lib/mbin_sram_64x28.sv",
    "rtl/lib/mbin_sync.sv",
    "rtl/slice/mbin_bank_writer.sv",
    "rtl/slice/mbin_bin_input.sv",
    "rtl/slice/mbin_flush_output.sv",
    "rtl/slice/mbin_queue.sv",
    "rtl/slice/mbin_rect_set.sv",
    "rtl/slice/mbin_run_encoder.sv",
    "rtl/slice/mbin_scheduler.sv",
    "rtl/slice/mbin_slice.sv",
    "rtl/slice/mbin_transposer.sv",
    "rtl/top/mbin_axi_wr.sv",
    "rtl/top/mbin_batch_context.sv",
    "rtl/top/mbin_batch_table.sv",
    "rtl/top/mbin_csr.sv",
    "rtl/top/mbin_csr_bridge_core.sv",
    "rtl/top/mbin_csr_bridge_reg.sv",
    "rtl/top/mbin_intake.sv",
    "rtl/top/mbin_merge.sv",
    "rtl/top/mbin_reset_tree.sv",
    "rtl/top/mbin_rx_fifo.sv",
    "rtl/top/mbin_slice_clock.sv",
    "rtl/top/mbin_staging.sv",
    "rtl/top/mbin_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbin_tb",
    "files": [
      "model/mbin_model_pkg.sv",
      "tb/mbin_tb_pkg.sv",
      "tb/mbin_axi_slave.sv",
      "tb/mbin_csr_driver.sv",
      "tb/mbin_prim_driver.sv",
      "tb/mbin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=screens",
      "+test=short_batches",
      "+test=backpressure",
      "+test=bresp_error",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=gating",
      "+test=table",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mbin_model_pkg.sv",
  "macros": [
    "mbin_slice",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbin_top.tcl",
    "sdc": [
      "constraints/mbin_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
