{
  "top": "troyes_mje_8k",
  "files": [
    "rtl/mje_pkg.sv",
    "rtl/8k/mje_part_pkg.sv",
    "rtl/mje_clock_gate.sv",
    "rtl/mje_config.sv",
    "rtl/mje_config_input.sv",
    "rtl/mje_lookup.sv",
    "rtl/mje_lookup_gearbox.sv",
    "rtl/mje_lookup_lanes.sv",
    "rtl/mje_lookup_map_buffer.sv",
    "rtl/mje_lookup_payload_result.sv",
    "rtl/mje_lookup_return.sv",
    "rtl/mje_mbist.sv",
    "rtl/mje_merge.sv",
    "rtl/mje_merge_compare.sv",
    "rtl/mje_merge_fetch.sv",
    "rtl/mje_merge_input.sv",
    "rtl/mje_merge_map.sv",
    "rtl/mje_reset_tree.sv",
    "rtl/mje_result_compactor.sv",
    "rtl/mje_result_output.sv",
    "rtl/mje_rob.sv",
    "rtl/mje_sram_128x64.sv",
    "rtl/mje_sram_256x64.sv",
    "rtl/mje_xbar_queue.sv",
    "rtl/troyes_mje.sv",
    "rtl/8k/mje_sram_256x128.sv",
    "rtl/8k/troyes_mje_8k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "troyes_mje_8k_tb",
    "files": [
      "tb/mje_tb_pkg.sv",
      "tb/mje_tb_tests.sv",
      "tb/8k/mje_8k_tb_pkg.sv",
      "tb/8k/mje_8k_tb_tests.sv",
      "tb/8k/troyes_mje_8k_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge_short",
      "+test=merge_long",
      "+test=peak",
      "+test=mbist +stuck_macro=wide_payload_bank[5] +stuck_bit=100 +stuck_value=1",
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
  "model": "model/mje_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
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
