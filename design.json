{
  "top": "zerotree_decoder",
  "files": [
    "rtl/ztd_pkg.sv",
    "rtl/ztd_lane_pkg.sv",
    "rtl/ztd_clock_gate.sv",
    "rtl/ztd_reset_sync.sv",
    "rtl/ztd_reset_stage.sv",
    "rtl/ztd_sram_coef.sv",
    "rtl/ztd_sram_list.sv",
    "rtl/ztd_input_skid.sv",
    "rtl/ztd_parser.sv",
    "rtl/ztd_dispatcher.sv",
    "rtl/ztd_prob_table.sv",
    "rtl/ztd_arith_decoder.sv",
    "rtl/ztd_lane_fifo.sv",
    "rtl/ztd_lane_bitbuf.sv",
    "rtl/ztd_lane_walker.sv",
    "rtl/ztd_lane_list.sv",
    "rtl/ztd_lane_coefgen.sv",
    "rtl/ztd_lane_refine.sv",
    "rtl/ztd_lane_banks.sv",
    "rtl/ztd_lane.sv",
    "rtl/ztd_gather_stage.sv",
    "rtl/ztd_output_fifo.sv",
    "rtl/ztd_merger.sv",
    "rtl/zerotree_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zerotree_decoder_tb",
    "files": [
      "tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/zerotree_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config +seed=2",
      "+test=errors +seed=3",
      "+test=long",
      "+test=single_root",
      "+test=first_packet",
      "+test=lane_pairs",
      "+test=reset +seed=4",
      "+test=short_payload",
      "+test=long_payload +seed=5",
      "+test=stalls +seed=6 +case=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ztd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zerotree_decoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
