{
  "top": "hylia_bf",
  "files": [
    "rtl/clock_gate.v",
    "rtl/bf_delay_step.v",
    "rtl/bf_lane.v",
    "rtl/lane_fifo.v",
    "rtl/bf_part_sum.v",
    "rtl/bf_part_ctl.v",
    "rtl/bf_part.v",
    "rtl/ahb_core.v",
    "rtl/ahb_fabric.v",
    "rtl/align_fifo.v",
    "rtl/beam_adder.v",
    "rtl/beam_banks.v",
    "rtl/col_out.v",
    "rtl/core_reset.v",
    "rtl/env_detect.v",
    "rtl/geom_tables.v",
    "rtl/img_banks.v",
    "rtl/pix_engine.v",
    "rtl/smp_dist.v",
    "rtl/start_calc.v",
    "rtl/start_mult.v",
    "rtl/start_root.v",
    "rtl/sync2.v",
    "rtl/table_reg.v",
    "rtl/tx_seq.v",
    "rtl/hylia_bf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "hclk",
      "period_ns": 2.66667,
      "target_ns": 2.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hylia_bf_tb",
    "files": [
      "tb/hylia_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=extremes",
      "+test=straddle",
      "+test=syncpos",
      "+test=compound",
      "+test=ahb",
      "+test=rst_core",
      "+test=rst_fabric",
      "+test=descriptor",
      "+test=band",
      "+test=clamped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hylia_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "bf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hylia_bf.func.sdc",
      "constraints/hylia_bf.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
