{
  "top": "tfe_top",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/tfe_sync.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_sram_256x32.sv",
    "rtl/tfe_sram_512x16.sv",
    "rtl/tfe_sram_512x32.sv",
    "rtl/tfe_sample_fifo.sv",
    "rtl/tfe_nco.sv",
    "rtl/tfe_mixer.sv",
    "rtl/tfe_accumulator.sv",
    "rtl/tfe_magnitude.sv",
    "rtl/tfe_node_update.sv",
    "rtl/tfe_peak_search.sv",
    "rtl/tfe_slice.sv",
    "rtl/tfe_reg_port.sv",
    "rtl/tfe_regs.sv",
    "rtl/tfe_slot_scheduler.sv",
    "rtl/tfe_pen_centroid.sv",
    "rtl/tfe_frame_writer.sv",
    "rtl/tfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 166.666,
      "target_ns": 166.666
    },
    {
      "port": "reg_clk",
      "period_ns": 41.666,
      "target_ns": 41.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfe_tb",
    "files": [
      "tb/tfe_tb_pkg.sv",
      "tb/tfe_tb_afe.sv",
      "tb/tfe_tb_reg_master.sv",
      "tb/tfe_tb_stream.sv",
      "tb/tfe_tb_tracker.sv",
      "tb/tfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+10000",
      "+test=frame_ready +verilator+error+limit+10000",
      "+test=resets+held_request +verilator+error+limit+10000",
      "+test=reset_min +verilator+error+limit+10000",
      "+test=reset_sweep +verilator+error+limit+10000",
      "+test=alignment +verilator+error+limit+10000",
      "+test=slot_resets +verilator+error+limit+10000",
      "+test=slot_faults +verilator+error+limit+10000",
      "+test=xtalk +verilator+error+limit+10000",
      "+test=seed_decay +verilator+error+limit+10000",
      "+test=table_order +verilator+error+limit+10000",
      "+test=writes_running+pen_detected_only +verilator+error+limit+10000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfe_model.py",
  "macros": [
    "tfe_slice",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfe_top/config.mk",
    "sdc": [
      "constraints/tfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
