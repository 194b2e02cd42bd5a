{
  "top": "saki_efe",
  "files": [
    "rtl/saki_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/byte_realigner.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux_glitchfree.sv",
    "rtl/clk_mux_static.sv",
    "rtl/clk_scan_mux.sv",
    "rtl/dec_ingress.sv",
    "rtl/decap_path.sv",
    "rtl/enc_ingress.sv",
    "rtl/encap_path.sv",
    "rtl/event_stats.sv",
    "rtl/hdr_builder.sv",
    "rtl/holdback.sv",
    "rtl/idle_ctrl.sv",
    "rtl/mode_ctrl.sv",
    "rtl/outer_parser.sv",
    "rtl/rst_sync.sv",
    "rtl/sa_store.sv",
    "rtl/saki_efe.sv",
    "rtl/scan_out_gate.sv",
    "rtl/seq_pipe.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/trailer_add.sv",
    "rtl/trailer_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pll_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saki_efe_tb",
    "files": [
      "model/saki_ref_pkg.sv",
      "tb/saki_tb_pkg.sv",
      "tb/saki_stream_source.sv",
      "tb/saki_stream_sink.sv",
      "tb/saki_ahb_master.sv",
      "tb/saki_scoreboard.sv",
      "tb/saki_efe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=sa_race",
      "+test=exceptions",
      "+test=decap_sweep",
      "+test=backpressure",
      "+test=idle_wake",
      "+test=events",
      "+test=low_mode",
      "+test=corner_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saki_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/saki_efe.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
