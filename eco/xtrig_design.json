{
  "top": "acu",
  "files": [
    "build/xtrig/src/rtl/acu_clock_gate.sv",
    "build/xtrig/src/rtl/acu_sync.sv",
    "build/xtrig/src/rtl/acu_reset_sync.sv",
    "build/xtrig/src/rtl/acu_sram_256x32.sv",
    "build/xtrig/src/rtl/acu_sram_512x32.sv",
    "build/xtrig/src/rtl/acu_prefix_count.sv",
    "build/xtrig/src/rtl/acu_probe.sv",
    "build/xtrig/src/rtl/acu_predicates.sv",
    "build/xtrig/src/rtl/acu_spawn.sv",
    "build/xtrig/src/rtl/acu_alloc.sv",
    "build/xtrig/src/rtl/acu_group.sv",
    "build/xtrig/src/rtl/acu_threads.sv",
    "build/xtrig/src/rtl/acu_xtrig_hold.sv",
    "build/xtrig/src/rtl/acu_report.sv",
    "build/xtrig/src/rtl/acu_ahb.sv",
    "build/xtrig/src/rtl/acu_regs.sv",
    "build/xtrig/src/rtl/acu.sv"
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
      "build/xtrig/src/model/acu_model.sv",
      "build/xtrig/src/tb/acu_tb_pins.sv",
      "build/xtrig/src/tb/acu_bench.sv",
      "build/xtrig/src/tb/acu_tb.sv"
    ],
    "inc": [
      "build/xtrig/src/tb"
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
  "model": "build/xtrig/src/model/acu_model.sv",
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
