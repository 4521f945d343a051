{
  "top": "rcb",
  "files": [
    "rtl/rcb_pkg.sv",
    "rtl/rcb_sync.sv",
    "rtl/rcb_reset_sync.sv",
    "rtl/rcb_tie.sv",
    "rtl/rcb_clock_gate.sv",
    "rtl/rcb_sram.sv",
    "rtl/rcb_bank.sv",
    "rtl/rcb_lane.sv",
    "rtl/rcb_butterfly.sv",
    "rtl/rcb_result_fifo.sv",
    "rtl/rcb_slice.sv",
    "rtl/rcb_ctrl.sv",
    "rtl/rcb_regs.sv",
    "rtl/rcb_apb.sv",
    "rtl/rcb_merge.sv",
    "rtl/rcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcb_tb",
    "files": [
      "tb/rcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=overrun",
      "+test=strobe",
      "+test=rx_enable",
      "+test=extremes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=late_drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcb_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 79 GHz 2 x 2 MIMO PMCW Radar SoC in 28 nm CMOS, IEEE Journal of Solid-State Circuits"
    ]
  }
}