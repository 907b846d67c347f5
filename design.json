{
  "top": "rxd",
  "files": [
    "rtl/rxd_pkg.sv",
    "rtl/rxd.sv",
    "rtl/rxd_clock_gate.sv",
    "rtl/rxd_cq_writer.sv",
    "rtl/rxd_ingress.sv",
    "rtl/rxd_parser.sv",
    "rtl/rxd_qp_lookup.sv",
    "rtl/rxd_regs.sv",
    "rtl/rxd_reset_sync.sv",
    "rtl/rxd_rotator.sv",
    "rtl/rxd_slice.sv",
    "rtl/rxd_sram_128x64.sv",
    "rtl/rxd_sram_256x64.sv",
    "rtl/rxd_sram_64x256.sv",
    "rtl/rxd_srq_prefetch.sv",
    "rtl/rxd_steer.sv",
    "rtl/rxd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxd_tb",
    "files": [
      "model/rxd_model.sv",
      "tb/rxd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=offsets",
      "+test=pkey_invalid+drops",
      "+test=srq",
      "+test=errors",
      "+test=completions+order_held+order_port1",
      "+test=queues",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=register_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
