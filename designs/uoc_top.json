{
  "top": "uoc_top",
  "files": [
    "build/eco/source/rtl/uoc_pkg.sv",
    "build/eco/source/rtl/uoc_bank.sv",
    "build/eco/source/rtl/uoc_bank_fill.sv",
    "build/eco/source/rtl/uoc_bank_filter.sv",
    "build/eco/source/rtl/uoc_bank_filter_entry.sv",
    "build/eco/source/rtl/uoc_bank_lookup.sv",
    "build/eco/source/rtl/uoc_bank_state.sv",
    "build/eco/source/rtl/uoc_clock_gate.sv",
    "build/eco/source/rtl/uoc_data_sram.sv",
    "build/eco/source/rtl/uoc_mbist.sv",
    "build/eco/source/rtl/uoc_reset_sync.sv",
    "build/eco/source/rtl/uoc_sync.sv",
    "build/eco/source/rtl/uoc_tag_sram.sv",
    "build/eco/source/rtl/uoc_tap.sv",
    "build/eco/source/rtl/uoc_top.sv",
    "build/eco/source/rtl/uoc_top_arbiter.sv",
    "build/eco/source/rtl/uoc_top_crossbar.sv",
    "build/eco/source/rtl/uoc_top_fill_data.sv",
    "build/eco/source/rtl/uoc_top_fill_port.sv",
    "build/eco/source/rtl/uoc_top_flush.sv",
    "build/eco/source/rtl/uoc_top_lookup_port.sv",
    "build/eco/source/rtl/uoc_top_mbist_control.sv",
    "build/eco/source/rtl/uoc_top_request_mux.sv",
    "build/eco/source/rtl/uoc_top_store_port.sv",
    "build/eco/source/rtl/uoc_top_tracker.sv"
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
      "build/eco/source/tb/uoc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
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
  "model": "build/eco/source/model/uoc_model.py",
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
