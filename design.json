{
  "top": "fdbaq_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/async_fifo.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/rx_capture.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ctrl_decoder.sv",
    "rtl/block_stats.sv",
    "rtl/block_buffer.sv",
    "rtl/rate_table.sv",
    "rtl/rate_alloc.sv",
    "rtl/component_code.sv",
    "rtl/desc_slot.sv",
    "rtl/quantizer.sv",
    "rtl/packer.sv",
    "rtl/fdbaq_channel.sv",
    "rtl/bank_xbar.sv",
    "rtl/dl_reader.sv",
    "rtl/output_mux.sv",
    "rtl/dl_transmitter.sv",
    "rtl/die_revision.sv",
    "rtl/status_unit.sv",
    "rtl/mbist_seq.sv",
    "rtl/fdbaq_core.sv",
    "rtl/fdbaq_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fdbaq_tb",
    "files": [
      "tb/sram_fault.sv",
      "tb/fdbaq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=lines +faults=6:12",
      "+test=short",
      "+test=tables +table_write",
      "+test=control +reset_drop",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=dl_reset",
      "+test=stall",
      "+test=pacing",
      "+test=bist +faults=0:5",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fdbaq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
