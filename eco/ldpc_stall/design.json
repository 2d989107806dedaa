{
  "top": "frx",
  "files": [
    "build/eco/ldpc_stall/rtl/frx_gf_pkg.sv",
    "build/eco/ldpc_stall/rtl/frx_clock_gate.sv",
    "build/eco/ldpc_stall/rtl/frx_sync.sv",
    "build/eco/ldpc_stall/rtl/frx_reset_sync.sv",
    "build/eco/ldpc_stall/rtl/frx_sram_512x64.sv",
    "build/eco/ldpc_stall/rtl/frx_sram_256x64.sv",
    "build/eco/ldpc_stall/rtl/frx_sym_in.sv",
    "build/eco/ldpc_stall/rtl/frx_hdr_dec.sv",
    "build/eco/ldpc_stall/rtl/frx_track.sv",
    "build/eco/ldpc_stall/rtl/frx_lane.sv",
    "build/eco/ldpc_stall/rtl/frx_dint_wr.sv",
    "build/eco/ldpc_stall/rtl/frx_dint_rd.sv",
    "build/eco/ldpc_stall/rtl/frx_dint_ctl.sv",
    "build/eco/ldpc_stall/rtl/frx_bch_syn.sv",
    "build/eco/ldpc_stall/rtl/frx_bch_bm.sv",
    "build/eco/ldpc_stall/rtl/frx_bch_chien.sv",
    "build/eco/ldpc_stall/rtl/frx_bch_out.sv",
    "build/eco/ldpc_stall/rtl/frx_regs.sv",
    "build/eco/ldpc_stall/rtl/frx_bist.sv",
    "build/eco/ldpc_stall/rtl/frx.sv"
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
      "build/eco/ldpc_stall/tb/frx_tb.sv"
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
