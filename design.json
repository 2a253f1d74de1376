{
  "top": "waggan_rake",
  "files": [
    "rtl/rake_code_pkg.sv",
    "rtl/rake_sync.sv",
    "rtl/rake_clock_gate.sv",
    "rtl/rake_sram_256x128.sv",
    "rtl/rake_sram_128x64.sv",
    "rtl/rake_rf_64x64.sv",
    "rtl/rake_thru_pipe.sv",
    "rtl/rake_ahb.sv",
    "rtl/rake_cdc.sv",
    "rtl/rake_regs.sv",
    "rtl/rake_ingress.sv",
    "rtl/rake_bank_grant.sv",
    "rtl/rake_bank_arbiter.sv",
    "rtl/rake_bank_read.sv",
    "rtl/rake_long_code.sv",
    "rtl/rake_multiplier.sv",
    "rtl/rake_lane_despreader.sv",
    "rtl/rake_lane.sv",
    "rtl/rake_table_port.sv",
    "rtl/rake_scheduler.sv",
    "rtl/rake_sym_out.sv",
    "rtl/waggan_rake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waggan_rake_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_128x64.sv",
      "sim/fakeregfile_64x64.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "tb/waggan_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=frame_wrap",
      "+test=tracking",
      "+test=init",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=host_race",
      "+test=overrun",
      "+test=one_bank",
      "+test=backpressure",
      "+test=user_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rake_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/waggan_rake_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}