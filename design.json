{
  "top": "salu",
  "files": [
    "rtl/salu.sv",
    "rtl/salu_arbiter.sv",
    "rtl/salu_axi.sv",
    "rtl/salu_bist.sv",
    "rtl/salu_clock_gate.sv",
    "rtl/salu_collector.sv",
    "rtl/salu_counters.sv",
    "rtl/salu_dispatch.sv",
    "rtl/salu_flags.sv",
    "rtl/salu_group.sv",
    "rtl/salu_group_result.sv",
    "rtl/salu_reset_sync.sv",
    "rtl/salu_result.sv",
    "rtl/salu_scalar.sv",
    "rtl/salu_scan_mux.sv",
    "rtl/salu_sram.sv",
    "rtl/salu_sync_bit.sv",
    "rtl/salu_sync_clear.sv",
    "rtl/salu_tap.sv",
    "rtl/salu_uniform_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "aclk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salu_tb",
    "files": [
      "model/salu_model_pkg.sv",
      "tb/salu_tb_pkg.sv",
      "tb/salu_tb_sched.sv",
      "tb/salu_tb_lanes.sv",
      "tb/salu_tb_axi.sv",
      "tb/salu_tb_tap.sv",
      "tb/salu_tb_check.sv",
      "tb/salu_tb_tests.sv",
      "tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=conflicts",
      "+test=uniform",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=bist",
      "+test=tap +sram_fault=g_group[2].u_group.g_bank[1].u_sram.g_256x128.u_ram +sram_fault_row=250 +sram_fault_bit=77 +sram_fault_stuck=1",
      "+test=axi",
      "+test=scan +verilator+rand+reset+2 +verilator+seed+6",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/salu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}