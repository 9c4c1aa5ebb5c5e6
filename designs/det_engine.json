{
  "top": "det_engine",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_clock_gate.sv",
    "rtl/det_sram_64x28.sv",
    "rtl/det_regfile_64x64.sv",
    "rtl/det_bank_array.sv",
    "rtl/det_metric_store.sv",
    "rtl/det_sequencer.sv",
    "rtl/det_bmu.sv",
    "rtl/det_acs.sv",
    "rtl/det_llr.sv",
    "rtl/det_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "det_tb",
    "files": [
      "rtl/det_ahb_slave.sv",
      "rtl/det_config.sv",
      "rtl/det_config_load.sv",
      "rtl/det_gray_counter.sv",
      "rtl/det_input_stage.sv",
      "rtl/det_level_table.sv",
      "rtl/det_output_stage.sv",
      "rtl/det_reorder.sv",
      "rtl/det_reset_sync.sv",
      "rtl/det_sram_64x21.sv",
      "rtl/det_sync.sv",
      "rtl/det_top.sv",
      "tb/det_tb_pkg.sv",
      "tb/det_ahb_master.sv",
      "tb/det_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +hclk_ns=2.515",
      "+test=stalls +seed=3",
      "+test=quarters",
      "+test=gaps",
      "+test=extremes",
      "+test=apply +hclk_ns=2.488 +hclk_phase_ns=1.1",
      "+test=reset_detector",
      "+test=reset_ahb +hclk_ns=2.515",
      "+test=registers",
      "+test=boundary"
    ],
    "seconds": 10,
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/det_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_engine.mk",
    "sdc": [
      "constraints/det_engine.func.sdc"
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
