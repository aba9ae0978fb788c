{
  "top": "troyes_mje",
  "files": [
    "build/eco2/src/rtl/mje_pkg.sv",
    "build/eco2/src/rtl/mje_clock_gate.sv",
    "build/eco2/src/rtl/mje_config.sv",
    "build/eco2/src/rtl/mje_config_input.sv",
    "build/eco2/src/rtl/mje_lookup.sv",
    "build/eco2/src/rtl/mje_lookup_gearbox.sv",
    "build/eco2/src/rtl/mje_lookup_lanes.sv",
    "build/eco2/src/rtl/mje_lookup_map_buffer.sv",
    "build/eco2/src/rtl/mje_lookup_payload_result.sv",
    "build/eco2/src/rtl/mje_lookup_return.sv",
    "build/eco2/src/rtl/mje_mbist.sv",
    "build/eco2/src/rtl/mje_merge.sv",
    "build/eco2/src/rtl/mje_merge_compare.sv",
    "build/eco2/src/rtl/mje_merge_fetch.sv",
    "build/eco2/src/rtl/mje_merge_input.sv",
    "build/eco2/src/rtl/mje_merge_map.sv",
    "build/eco2/src/rtl/mje_reset_tree.sv",
    "build/eco2/src/rtl/mje_result_compactor.sv",
    "build/eco2/src/rtl/mje_result_output.sv",
    "build/eco2/src/rtl/mje_rob.sv",
    "build/eco2/src/rtl/mje_sram_128x64.sv",
    "build/eco2/src/rtl/mje_sram_256x64.sv",
    "build/eco2/src/rtl/mje_xbar_queue.sv",
    "build/eco2/src/rtl/troyes_mje.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "troyes_mje_tb",
    "files": [
      "tb/mje_tb_pkg.sv",
      "tb/mje_tb_tests.sv",
      "tb/troyes_mje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge_short",
      "+test=merge_long",
      "+test=peak",
      "+test=mbist +stuck_macro=payload_bank[5] +stuck_bit=17 +stuck_value=1",
      "+test=mbist_sweep",
      "+test=config",
      "+test=semi",
      "+test=backpressure",
      "+test=reset",
      "+test=jobs",
      "+test=conflict"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/mje_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
