{
  "top": "txf",
  "files": [
    "rtl/txf_pkg.sv",
    "rtl/txf_sync.sv",
    "rtl/txf_reset_sync.sv",
    "rtl/txf_clock_gate.sv",
    "rtl/txf_sram_rf128x64.sv",
    "rtl/txf_sram_256x128.sv",
    "rtl/txf_sram_256x64.sv",
    "rtl/txf_reset_ctrl.sv",
    "rtl/txf_apb_slave.sv",
    "rtl/txf_apb_bridge.sv",
    "rtl/txf_regbus.sv",
    "rtl/txf_desc_fifo.sv",
    "rtl/txf_bank_write.sv",
    "rtl/txf_bank_read.sv",
    "rtl/txf_scheduler.sv",
    "rtl/txf_slot_gen.sv",
    "rtl/txf_burst_buf.sv",
    "rtl/txf_cmul.sv",
    "rtl/txf_mf_lane.sv",
    "rtl/txf_mf_gain.sv",
    "rtl/txf_coef_store.sv",
    "rtl/txf_mask_filter.sv",
    "rtl/txf_farrow.sv",
    "rtl/txf_halfband.sv",
    "rtl/txf_resampler.sv",
    "rtl/txf_corrector_row.sv",
    "rtl/txf_corrector.sv",
    "rtl/txf_lms_capture.sv",
    "rtl/txf_lms_adapt.sv",
    "rtl/txf_lms.sv",
    "rtl/txf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7143,
      "target_ns": 0.7143
    },
    {
      "port": "mdm_clk",
      "period_ns": 2.8572,
      "target_ns": 2.8572
    },
    {
      "port": "apb_clk",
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
      "port": "mdm_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txf_tb",
    "files": [
      "tb/txf_tb_model.sv",
      "tb/txf_tb_protocol.sv",
      "tb/txf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=coefset",
      "+test=zones",
      "+test=late_invalid",
      "+test=lms",
      "+test=longshort",
      "+test=saturation",
      "+test=registers",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
