{
  "top": "acu",
  "files": [
    "rtl/acu_clock_gate.v",
    "rtl/acu_sync.v",
    "rtl/acu_reset_sync.v",
    "rtl/acu_bank_ram.v",
    "rtl/acu_regfile.v",
    "rtl/acu_intake.v",
    "rtl/acu_coalescer.v",
    "rtl/acu_pending_table.v",
    "rtl/acu_return.v",
    "rtl/acu_lsu_port.v",
    "rtl/acu_bank_slice.v",
    "rtl/acu_tracker.v",
    "rtl/acu_ahb.v",
    "rtl/acu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sm",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tclk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "sm_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acu_tb",
    "files": [
      "model/acu_ref.sv",
      "tb/acu_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shift_power",
      "+test=reset_sm",
      "+test=reset_fab",
      "+test=dr_groups",
      "+test=dr_drain",
      "+test=dr_progress",
      "+test=lanes",
      "+test=registers",
      "+test=warp_groups",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": [
      "ACU_LANES_PER_REQ=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acu_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "sdc/acu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
