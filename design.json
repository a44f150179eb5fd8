{
  "top": "madiun",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/test_out_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/clock_reset_test.sv",
    "rtl/elastic_queue.sv",
    "rtl/config_handshake.sv",
    "rtl/event_sync.sv",
    "rtl/crc32_update.sv",
    "rtl/port_rx.sv",
    "rtl/port_tx.sv",
    "rtl/port_if.sv",
    "rtl/bank_slice.sv",
    "rtl/bank_xbar.sv",
    "rtl/tag_strip.sv",
    "rtl/tag_insert.sv",
    "rtl/config_engine.sv",
    "rtl/reg_file.sv",
    "rtl/tag_skid_buffer.sv",
    "rtl/tag_engine.sv",
    "rtl/sram_bist.sv",
    "rtl/packer.sv",
    "rtl/unpacker.sv",
    "rtl/queue_manager.sv",
    "rtl/madiun_core.sv",
    "rtl/madiun.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_if",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_if_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madiun_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/madiun_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=registers +seed=3",
      "+test=config +seed=4",
      "+test=errors +seed=5",
      "+test=reset_if +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_both +seed=8",
      "+test=rates +seed=9",
      "+test=multicast +seed=10",
      "+test=bist +seed=11",
      "+test=counters +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/madiun.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
