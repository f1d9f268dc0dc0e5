{
  "top": "psc_slice",
  "files": [
    "rtl/common/psc_pkg.sv",
    "rtl/common/cell_*.sv",
    "rtl/common/ram_*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psc_tb",
    "files": [
      "rtl/switch/*.sv",
      "rtl/top/*.sv",
      "tb/models/*.sv",
      "tb/psc_tb_pkg.sv",
      "tb/psc_model.sv",
      "tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shared_source,hotspot",
      "+test=short_frames +seed=1,2,4",
      "+test=short_frames +seed=6,7,8",
      "+test=stored_pairs,stored_walks",
      "+test=paused_egress,priority",
      "+test=core_reset,apb_reset,core_reset_write",
      "+test=registers,length,final_cells",
      "+test=ordering",
      "+test=random_frames +seed=39,60,116",
      "+test=third_cells +seed=2,3,4"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/psc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/psc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
