{
  "top": "seaward_me",
  "files": [
    "rtl/me_array.sv",
    "rtl/me_array_row.sv",
    "rtl/me_block_buffer.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_config_capture.sv",
    "rtl/me_cost.sv",
    "rtl/me_fetch.sv",
    "rtl/me_projection.sv",
    "rtl/me_rank.sv",
    "rtl/me_regs.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_result.sv",
    "rtl/me_rf_64x64.sv",
    "rtl/me_scheduler.sv",
    "rtl/me_seed.sv",
    "rtl/me_sram_64x256.sv",
    "rtl/me_sync_level.sv",
    "rtl/me_sync_toggle.sv",
    "rtl/me_test_mux.sv",
    "rtl/me_window_buffer.sv",
    "rtl/seaward_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seaward_me_tb",
    "files": [
      "tb/seaward_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=slowcache",
      "+test=ties",
      "+test=projection",
      "+test=drops",
      "+test=interleave",
      "+test=stress",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=schedule"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/seaward_me_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_ref_at_16_rows",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
