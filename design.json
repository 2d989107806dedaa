{
  "top": "frx",
  "files": [
    "rtl/frx_gf_pkg.sv",
    "rtl/frx_clock_gate.sv",
    "rtl/frx_sync.sv",
    "rtl/frx_reset_sync.sv",
    "rtl/frx_sram_512x64.sv",
    "rtl/frx_sram_256x64.sv",
    "rtl/frx_sym_in.sv",
    "rtl/frx_hdr_dec.sv",
    "rtl/frx_track.sv",
    "rtl/frx_lane.sv",
    "rtl/frx_dint_wr.sv",
    "rtl/frx_dint_rd.sv",
    "rtl/frx_dint_ctl.sv",
    "rtl/frx_bch_syn.sv",
    "rtl/frx_bch_bm.sv",
    "rtl/frx_bch_chien.sv",
    "rtl/frx_bch_out.sv",
    "rtl/frx_version_ties.sv",
    "rtl/frx_regs.sv",
    "rtl/frx_bist.sv",
    "rtl/frx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sym_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frx_tb",
    "files": [
      "tb/frx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=bch_errors",
      "+test=bist",
      "+test=returns",
      "+test=rejects",
      "+test=resets +then=reset_config",
      "+test=control",
      "+test=registers",
      "+test=frequency",
      "+test=frequency_resets",
      "+test=frequency_rounds"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frx_model/frx.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
