{
  "top": "ingleton_rar",
  "files": [
    "build/eco1/src/rtl/ingleton_rar.v",
    "build/eco1/src/rtl/rar_block_monitor.v",
    "build/eco1/src/rtl/rar_clock_gate.v",
    "build/eco1/src/rtl/rar_clock_mux.v",
    "build/eco1/src/rtl/rar_core.v",
    "build/eco1/src/rtl/rar_dqpsk_detect.v",
    "build/eco1/src/rtl/rar_fe_ctrl.v",
    "build/eco1/src/rtl/rar_integrate_dump.v",
    "build/eco1/src/rtl/rar_lane.v",
    "build/eco1/src/rtl/rar_mbist.v",
    "build/eco1/src/rtl/rar_mbist_collar.v",
    "build/eco1/src/rtl/rar_metric_combiner.v",
    "build/eco1/src/rtl/rar_regfile.v",
    "build/eco1/src/rtl/rar_reset_ctrl.v",
    "build/eco1/src/rtl/rar_reset_sync.v",
    "build/eco1/src/rtl/rar_rotator.v",
    "build/eco1/src/rtl/rar_sample_reader.v",
    "build/eco1/src/rtl/rar_sample_writer.v",
    "build/eco1/src/rtl/rar_scheduler.v",
    "build/eco1/src/rtl/rar_soft_combiner.v",
    "build/eco1/src/rtl/rar_spi_slave.v",
    "build/eco1/src/rtl/rar_sram_1p_256x32.v",
    "build/eco1/src/rtl/rar_sram_1p_512x64.v",
    "build/eco1/src/rtl/rar_sram_1p_64x64.v",
    "build/eco1/src/rtl/rar_sram_2p_256x16.v",
    "build/eco1/src/rtl/rar_sync.v",
    "build/eco1/src/rtl/rar_uw_correlator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 666.667,
      "target_ns": 666.667
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rar_tb",
    "files": [
      "build/eco1/src/tb/rar_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi +verilator+rand+reset+2",
      "+test=reset_core",
      "+test=reset_capture",
      "+test=overrun",
      "+test=fullscale",
      "+test=ordering",
      "+test=centre",
      "+test=message",
      "+test=lock +then=lock_timeout",
      "+test=writeback",
      "+test=bist +sram_fault_after=5"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "model/rar_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ingleton_rar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
