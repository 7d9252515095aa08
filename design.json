{
  "top": "ffe",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_sync.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_sram_256x128.sv",
    "rtl/ffe_sram_256x64.sv",
    "rtl/ffe_rf_64x64.sv",
    "rtl/ffe_record.sv",
    "rtl/ffe_hazard.sv",
    "rtl/ffe_bank.sv",
    "rtl/ffe_ingress.sv",
    "rtl/ffe_assembler.sv",
    "rtl/ffe_export.sv",
    "rtl/ffe_counters.sv",
    "rtl/ffe_apb.sv",
    "rtl/ffe_cdc.sv",
    "rtl/ffe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ffe_tb",
    "files": [
      "tb/ffe_tb_pkg.sv",
      "tb/ffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sameslot +seed=2",
      "+test=latency +seed=3 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=bursts +seed=4",
      "+test=config +seed=5",
      "+test=gap +seed=6 +verilator+rand+reset+2 +verilator+seed+55",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2",
      "+test=counter_sweep +seed=9 +verilator+rand+reset+2",
      "+test=mixed +seed=10",
      "+test=cases +seed=11",
      "+test=stalls +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ffe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ffe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_clk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
