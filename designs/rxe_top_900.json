{
  "top": "rxe_top",
  "files": [
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sram_64x21.sv",
    "rtl/rxe_sram_256x128.sv",
    "rtl/rxe_sram_64x256.sv",
    "rtl/rxe_tag_file.sv",
    "rtl/rxe_lane.sv",
    "rtl/rxe_lane_pair.sv",
    "rtl/rxe_fixup.sv",
    "rtl/rxe_engine.sv",
    "rtl/rxe_distributor.sv",
    "rtl/rxe_buffer.sv",
    "rtl/rxe_feed.sv",
    "rtl/rxe_subst_rotate.sv",
    "rtl/rxe_subst_setup.sv",
    "rtl/rxe_subst_pack.sv",
    "rtl/rxe_subst.sv",
    "rtl/rxe_table_sequencer.sv",
    "rtl/rxe_csr.sv",
    "rtl/rxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axil_aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
      "tb/rxe_top_tb.sv"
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
  "model": "model/rxe_model.py",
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
