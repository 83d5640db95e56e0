{
  "top": "luquillo_fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_ahb_regs.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_codec_link.sv",
    "rtl/fbc_collector.sv",
    "rtl/fbc_ctrl.sv",
    "rtl/fbc_decoder.sv",
    "rtl/fbc_decoder_loop.sv",
    "rtl/fbc_distributor.sv",
    "rtl/fbc_encoder.sv",
    "rtl/fbc_fifo.sv",
    "rtl/fbc_fm_merge.sv",
    "rtl/fbc_fm_read_buffer.sv",
    "rtl/fbc_fm_split.sv",
    "rtl/fbc_fm_write_queue.sv",
    "rtl/fbc_group_builder.sv",
    "rtl/fbc_line_tracker.sv",
    "rtl/fbc_linebuf_ram.sv",
    "rtl/fbc_linebuf_window.sv",
    "rtl/fbc_loop.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_predictor.sv",
    "rtl/fbc_rate_control.sv",
    "rtl/fbc_reconstruct.sv",
    "rtl/fbc_record_scanner.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_residual_slicer.sv",
    "rtl/fbc_round_robin.sv",
    "rtl/fbc_skid_buffer.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_unpacker.sv",
    "rtl/luquillo_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "codec_clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "codec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "luquillo_fbc_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_fm_model.sv",
      "tb/fbc_renderer_model.sv",
      "tb/fbc_panel_model.sv",
      "tb/fbc_ahb_master.sv",
      "tb/fbc_scoreboard.sv",
      "tb/fbc_watchdog.sv",
      "tb/luquillo_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=burst",
      "+test=noise",
      "+test=steps",
      "+test=frames",
      "+test=overtake",
      "+test=resets +verilator+rand+reset+2",
      "+test=reads_in_flight",
      "+test=ahb",
      "+test=recovery",
      "+test=lines1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/luquillo_fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
