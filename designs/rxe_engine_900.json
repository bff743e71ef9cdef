{
  "top": "rxe_engine",
  "files": [
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sram_64x21.sv",
    "rtl/rxe_sram_256x128.sv",
    "rtl/rxe_sram_64x256.sv",
    "rtl/rxe_tag_file.sv",
    "rtl/rxe_lane.sv",
    "rtl/rxe_lane_pair.sv",
    "rtl/rxe_fixup.sv",
    "rtl/rxe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rxe_engine_tb",
    "files": [
      "tb/rxe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=latency",
      "+test=config",
      "+test=patterns",
      "+test=lengths",
      "+test=parity",
      "+test=stall",
      "+test=throughput",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rxe_engine.func.sdc"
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
