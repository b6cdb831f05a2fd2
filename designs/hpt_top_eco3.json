{
  "top": "hpt_top",
  "files": [
    "build/eco2/src/rtl/mem/hpt_clock_gate.sv",
    "build/eco2/src/rtl/mem/hpt_sram_256x128.sv",
    "build/eco2/src/rtl/mem/hpt_sram_256x64.sv",
    "build/eco2/src/rtl/mem/hpt_rf_64x64.sv",
    "build/eco2/src/rtl/bank/hpt_bank_counter.sv",
    "build/eco2/src/rtl/bank/hpt_bank_queue.sv",
    "build/eco2/src/rtl/bank/hpt_bank_lookup.sv",
    "build/eco2/src/rtl/bank/hpt_bank_tree.sv",
    "build/eco2/src/rtl/bank/hpt_bank_bins.sv",
    "build/eco2/src/rtl/bank/hpt_bank_hotlist.sv",
    "build/eco2/src/rtl/bank/hpt_bank_cmd.sv",
    "build/eco2/src/rtl/bank/hpt_bank.sv",
    "build/eco3/src/rtl/top/hpt_top_pkg.sv",
    "build/eco3/src/rtl/top/hpt_reset.sv",
    "build/eco3/src/rtl/top/hpt_hash.sv",
    "build/eco3/src/rtl/top/hpt_unhash.sv",
    "build/eco3/src/rtl/top/hpt_ingest.sv",
    "build/eco3/src/rtl/top/hpt_spine_relay.sv",
    "build/eco3/src/rtl/top/hpt_spine_tap.sv",
    "build/eco3/src/rtl/top/hpt_command.sv",
    "build/eco3/src/rtl/top/hpt_merge.sv",
    "build/eco3/src/rtl/top/hpt_push.sv",
    "build/eco3/src/rtl/top/hpt_mrc.sv",
    "build/eco3/src/rtl/top/hpt_axil.sv",
    "build/eco3/src/rtl/top/hpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_axil",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hpt_tb",
    "files": [
      "build/eco3/src/tb/hpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases",
      "+test=latency +cases=build/eco3/src/tests/cases",
      "+test=wrap +cases=build/eco3/src/tests/cases",
      "+test=reset_core +cases=build/eco3/src/tests/cases",
      "+test=reset_axil +cases=build/eco3/src/tests/cases",
      "+test=push_stall +cases=build/eco3/src/tests/cases",
      "+test=stream +cases=build/eco3/src/tests/cases",
      "+test=hot_expire +cases=build/eco3/src/tests/cases",
      "+test=scale +cases=build/eco3/src/tests/cases",
      "+test=epoch +cases=build/eco3/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco3/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco3/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/hpt_model.py",
  "macros": [
    "hpt_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_cycles_per_access",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
