{
  "top": "acu",
  "files": [
    "rtl/acu_clock_gate.sv",
    "rtl/acu_sync.sv",
    "rtl/acu_reset_sync.sv",
    "rtl/acu_sram_256x32.sv",
    "rtl/acu_sram_512x32.sv",
    "rtl/acu_prefix_count.sv",
    "rtl/acu_probe.sv",
    "rtl/acu_predicates.sv",
    "rtl/acu_spawn.sv",
    "rtl/acu_alloc.sv",
    "rtl/acu_group.sv",
    "rtl/acu_threads.sv",
    "rtl/acu_xtrig_hold.sv",
    "rtl/acu_report.sv",
    "rtl/acu_ahb.sv",
    "rtl/acu_regs.sv",
    "rtl/acu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acu_tb",
    "files": [
      "model/acu_model.sv",
      "tb/acu_tb_pins.sv",
      "tb/acu_bench.sv",
      "tb/acu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=xtrig",
      "+test=reset",
      "+test=ahb_reset",
      "+test=bus",
      "+test=stall",
      "+test=history",
      "+test=merge",
      "+test=timewords",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acu_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acu_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
