{
  "top": "uoc_top",
  "files": [
    "rtl/uoc_pkg.sv",
    "rtl/uoc_bank.sv",
    "rtl/uoc_bank_fill.sv",
    "rtl/uoc_bank_filter.sv",
    "rtl/uoc_bank_filter_entry.sv",
    "rtl/uoc_bank_lookup.sv",
    "rtl/uoc_bank_state.sv",
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_data_sram.sv",
    "rtl/uoc_mbist.sv",
    "rtl/uoc_reset_sync.sv",
    "rtl/uoc_sync.sv",
    "rtl/uoc_tag_sram.sv",
    "rtl/uoc_tap.sv",
    "rtl/uoc_top.sv",
    "rtl/uoc_top_arbiter.sv",
    "rtl/uoc_top_crossbar.sv",
    "rtl/uoc_top_fill_data.sv",
    "rtl/uoc_top_fill_port.sv",
    "rtl/uoc_top_flush.sv",
    "rtl/uoc_top_lookup_port.sv",
    "rtl/uoc_top_mbist_control.sv",
    "rtl/uoc_top_request_mux.sv",
    "rtl/uoc_top_store_port.sv",
    "rtl/uoc_top_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uoc_top_tb",
    "files": [
      "tb/uoc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fetch",
      "+test=virus",
      "+test=flush",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset",
      "+test=mbist",
      "+test=fills",
      "+test=config",
      "+test=arbitration",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uoc_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_128x64",
    "uoc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/uoc_top/config.mk",
    "sdc": [
      "constraints/uoc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
