{
  "top": "rxe_top",
  "files": [
    "build/eco/src/rtl/rxe_reset_sync.sv",
    "build/eco/src/rtl/rxe_clock_gate.sv",
    "build/eco/src/rtl/rxe_sram_64x21.sv",
    "build/eco/src/rtl/rxe_sram_256x128.sv",
    "build/eco/src/rtl/rxe_sram_64x256.sv",
    "build/eco/src/rtl/rxe_tag_file.sv",
    "build/eco/src/rtl/rxe_lane.sv",
    "build/eco/src/rtl/rxe_lane_pair.sv",
    "build/eco/src/rtl/rxe_fixup.sv",
    "build/eco/src/rtl/rxe_engine.sv",
    "build/eco/src/rtl/rxe_distributor.sv",
    "build/eco/src/rtl/rxe_buffer.sv",
    "build/eco/src/rtl/rxe_feed.sv",
    "build/eco/src/rtl/rxe_subst_rotate.sv",
    "build/eco/src/rtl/rxe_subst_setup.sv",
    "build/eco/src/rtl/rxe_subst_pack.sv",
    "build/eco/src/rtl/rxe_subst.sv",
    "build/eco/src/rtl/rxe_table_sequencer.sv",
    "build/eco/src/rtl/rxe_csr.sv",
    "build/eco/src/rtl/rxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axil_aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_top_tb",
    "files": [
      "build/eco/src/tb/rxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=patterns",
      "+test=lengths",
      "+test=parity",
      "+test=workload",
      "+test=tput16",
      "+test=tput32",
      "+test=tput80",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=registers",
      "+test=slots"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rxe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x21",
    "rxe_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rxe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
