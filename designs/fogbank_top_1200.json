{
  "top": "fogbank_top",
  "files": [
    "rtl/fogbank_pkg.sv",
    "rtl/lib/fogbank_clock_gate.sv",
    "rtl/lib/fogbank_march.sv",
    "rtl/lib/fogbank_reset_sync.sv",
    "rtl/lib/fogbank_sram_128x64.sv",
    "rtl/lib/fogbank_sram_256x64.sv",
    "rtl/lib/fogbank_sram_64x256.sv",
    "rtl/lib/fogbank_sync2.sv",
    "rtl/part/fogbank_bitmap_tx.sv",
    "rtl/part/fogbank_block_fifo.sv",
    "rtl/part/fogbank_block_rx.sv",
    "rtl/part/fogbank_descriptor_queue.sv",
    "rtl/part/fogbank_part_bist.sv",
    "rtl/part/fogbank_predicate.sv",
    "rtl/part/fogbank_prefix.sv",
    "rtl/part/fogbank_range.sv",
    "rtl/part/fogbank_run_eval.sv",
    "rtl/part/fogbank_running_total.sv",
    "rtl/part/fogbank_sequencer.sv",
    "rtl/part/fogbank_unpack.sv",
    "rtl/part/fogbank_part.sv",
    "rtl/top/fogbank_bist_ctrl.sv",
    "rtl/top/fogbank_config.sv",
    "rtl/top/fogbank_count_xfer.sv",
    "rtl/top/fogbank_distributor.sv",
    "rtl/top/fogbank_drain.sv",
    "rtl/top/fogbank_link_tx.sv",
    "rtl/top/fogbank_merge.sv",
    "rtl/top/fogbank_page_rx.sv",
    "rtl/top/fogbank_tap.sv",
    "rtl/top/fogbank_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fogbank_tb",
    "files": [
      "tb/fogbank_fault_pkg.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_128x64.sv",
      "tb/fogbank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=config",
      "+test=malformed",
      "+test=backpressure",
      "+test=shapes",
      "+test=stream_b8",
      "+test=landing",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=mbist",
      "+test=mbist_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fogbank_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fogbank_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
