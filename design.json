{
  "top": "ingleton_rar",
  "files": [
    "rtl/ingleton_rar.v",
    "rtl/rar_block_monitor.v",
    "rtl/rar_clock_gate.v",
    "rtl/rar_clock_mux.v",
    "rtl/rar_core.v",
    "rtl/rar_dqpsk_detect.v",
    "rtl/rar_fe_ctrl.v",
    "rtl/rar_integrate_dump.v",
    "rtl/rar_lane.v",
    "rtl/rar_mbist.v",
    "rtl/rar_mbist_collar.v",
    "rtl/rar_metric_combiner.v",
    "rtl/rar_modulo.v",
    "rtl/rar_regfile.v",
    "rtl/rar_reset_ctrl.v",
    "rtl/rar_reset_sync.v",
    "rtl/rar_rotator.v",
    "rtl/rar_sample_reader.v",
    "rtl/rar_sample_writer.v",
    "rtl/rar_scheduler.v",
    "rtl/rar_soft_combiner.v",
    "rtl/rar_spi_slave.v",
    "rtl/rar_sram_1p_256x32.v",
    "rtl/rar_sram_1p_512x64.v",
    "rtl/rar_sram_1p_64x64.v",
    "rtl/rar_sram_2p_256x16.v",
    "rtl/rar_sync.v",
    "rtl/rar_uw_correlator.v"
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
      "tb/rar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi +verilator+rand+reset+2 +then=reset_states,message_zero",
      "+test=reset_core +then=dwell_write,lock_regrid",
      "+test=reset_capture +then=window_modulo,lock_step,uw_write,candidate_window,lock_frame",
      "+test=overrun +then=quarter_offset",
      "+test=fullscale +then=frame_lowered",
      "+test=ordering +then=grid_write,queued_result",
      "+test=centre +then=timing_sum",
      "+test=message",
      "+test=lock +then=lock_timeout",
      "+test=writeback +then=message_length,message_over",
      "+test=bist +sram_fault_after=5"
    ]
  },
  "spec": "doc/specification.rst",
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
