{
  "top": "sbd_top",
  "files": [
    "build/b1/rtl/sbd_pkg.sv",
    "build/b1/rtl/macros/fakeram_256x64.sv",
    "build/b1/rtl/macros/fakeram_256x128.sv",
    "build/b1/rtl/macros/fakeram7_128x64.sv",
    "build/b1/rtl/sram_256x64.sv",
    "build/b1/rtl/sram_256x128.sv",
    "build/b1/rtl/sram_128x64.sv",
    "build/b1/rtl/clock_gate.sv",
    "build/b1/rtl/tie_high.sv",
    "build/b1/rtl/tie_low.sv",
    "build/b1/rtl/reset_sync.sv",
    "build/b1/rtl/skid_buffer.sv",
    "build/b1/rtl/output_fifo.sv",
    "build/b1/rtl/return_fifo.sv",
    "build/b1/rtl/side_buffer.sv",
    "build/b1/rtl/beat_walker.sv",
    "build/b1/rtl/part_scheduler.sv",
    "build/b1/rtl/mi_in.sv",
    "build/b1/rtl/walker.sv",
    "build/b1/rtl/cutter.sv",
    "build/b1/rtl/frag_queue.sv",
    "build/b1/rtl/sequencer.sv",
    "build/b1/rtl/bank_writer.sv",
    "build/b1/rtl/pred_write.sv",
    "build/b1/rtl/pred_store.sv",
    "build/b1/rtl/drain.sv",
    "build/b1/rtl/record_store.sv",
    "build/b1/rtl/packer.sv",
    "build/b1/rtl/axi_regs.sv",
    "build/b1/rtl/sbd_top.sv"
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
      "build/b1/tb/sbd_model.sv",
      "build/b1/tb/sbd_tb.sv"
    ],
    "inc": [
      "build/b1/tb"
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
      "+test=counterexamples",
      "+test=clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/b1/tb/sbd_model.sv",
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
