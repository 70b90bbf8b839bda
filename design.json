{
  "top": "sbd_top",
  "files": [
    "rtl/sbd_pkg.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_high.sv",
    "rtl/tie_low.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/output_fifo.sv",
    "rtl/return_fifo.sv",
    "rtl/side_buffer.sv",
    "rtl/beat_walker.sv",
    "rtl/part_scheduler.sv",
    "rtl/mi_in.sv",
    "rtl/walker.sv",
    "rtl/cutter.sv",
    "rtl/frag_queue.sv",
    "rtl/sequencer.sv",
    "rtl/bank_writer.sv",
    "rtl/pred_write.sv",
    "rtl/pred_store.sv",
    "rtl/drain.sv",
    "rtl/record_store.sv",
    "rtl/packer.sv",
    "rtl/axi_regs.sv",
    "rtl/sbd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbd_tb",
    "files": [
      "tb/sbd_model.sv",
      "tb/sbd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partitions",
      "+test=edges",
      "+test=subgroups",
      "+test=backpressure",
      "+test=badtags",
      "+test=core_reset",
      "+test=axi",
      "+test=review",
      "+test=intra",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sbd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
