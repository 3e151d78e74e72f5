{
  "top": "mce",
  "files": [
    "rtl/mce.sv",
    "rtl/mce_apb.sv",
    "rtl/mce_cdc.sv",
    "rtl/mce_sched.sv",
    "rtl/mce_axi_rd.sv",
    "rtl/mce_axi_wr.sv",
    "rtl/mce_est_engine.sv",
    "rtl/mce_est_seq.sv",
    "rtl/mce_window.sv",
    "rtl/mce_sad.sv",
    "rtl/mce_sad_lane.sv",
    "rtl/mce_vsel.sv",
    "rtl/mce_warp_engine.sv",
    "rtl/mce_warp_seq.sv",
    "rtl/mce_warp.sv",
    "rtl/mce_slicer.sv",
    "rtl/mce_sram_128x64.sv",
    "rtl/mce_sram_256x32.sv",
    "rtl/mce_sram_256x64.sv",
    "rtl/mce_sram_256x128.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_tb.sv",
      "tb/mce_tb_dram.sv",
      "tb/mce_tb_axi_check.sv",
      "tb/mce_tb_apb.sv",
      "tb/mce_tb_field.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min +seed=3",
      "+test=stalls +case=stress +seed=1 +high=2aaaa",
      "+test=stalls +case=workload +seed=2",
      "+test=registers",
      "+test=cases +case=flat:pan",
      "+test=cases +case=frames",
      "+test=cases +case=edges:wide",
      "+test=latency +case=stress",
      "+test=cases +case=smooth:blink",
      "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mce_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
