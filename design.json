{
  "top": "demod",
  "files": [
    "rtl/demod_bank_queue.sv",
    "rtl/demod_bist.sv",
    "rtl/demod_buffer_reader.sv",
    "rtl/demod_chip_buffer.sv",
    "rtl/demod_chip_write.sv",
    "rtl/demod_clock_gate.sv",
    "rtl/demod_coherent.sv",
    "rtl/demod_config.sv",
    "rtl/demod_config_counter.sv",
    "rtl/demod_datapath.sv",
    "rtl/demod_dual_max.sv",
    "rtl/demod_fht8.sv",
    "rtl/demod_ingress.sv",
    "rtl/demod_ingress_fifo.sv",
    "rtl/demod_ingress_read.sv",
    "rtl/demod_noncoherent.sv",
    "rtl/demod_output_queue.sv",
    "rtl/demod_remodulation.sv",
    "rtl/demod_reset_sync.sv",
    "rtl/demod_scheduler.sv",
    "rtl/demod_spare_cells.sv",
    "rtl/demod_sram_256x32.sv",
    "rtl/demod_sram_2p256x32.sv",
    "rtl/demod_sram_512x64.sv",
    "rtl/demod_sram_bist_check.sv",
    "rtl/demod_sram_observe.sv",
    "rtl/demod_sync_bit.sv",
    "rtl/demod_transpose.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ing_clk",
      "period_ns": 10.172,
      "target_ns": 10.172
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/models/memory_model_activity.sv",
      "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=staggered",
      "+test=backpressure",
      "+test=violation",
      "+test=config",
      "+test=resets +seed=7",
      "+test=reenable",
      "+test=full_scale",
      "+test=worst_order",
      "+test=bist",
      "+test=bist_fault +fault_macro=RM_IHPSG13_1P_256x32_c2_bm_bist +fault_addr=77 +fault_bit=13 +fault_value=1",
      "+test=idle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clear_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
