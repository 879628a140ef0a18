{
  "top": "arb_top",
  "files": [
    "rtl/walhalla_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_context.sv",
    "rtl/sram_window.sv",
    "rtl/decoder_context_port.sv",
    "rtl/decoder_crc32.sv",
    "rtl/decoder_frame_close.sv",
    "rtl/decoder_frame_parser.sv",
    "rtl/decoder_message_walker.sv",
    "rtl/decoder_normalizer.sv",
    "rtl/decoder_payload_aligner.sv",
    "rtl/decoder_pending_buffer.sv",
    "rtl/decoder_regs.sv",
    "rtl/decoder_window_port.sv",
    "rtl/line_decoder.sv",
    "rtl/rf_channel_state.sv",
    "rtl/line_arbiter_commands.sv",
    "rtl/line_arbiter_decide.sv",
    "rtl/line_arbiter_fifo.sv",
    "rtl/line_arbiter_queue.sv",
    "rtl/line_arbiter_registers.sv",
    "rtl/line_arbiter_store.sv",
    "rtl/line_arbiter.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_pipe.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_bridge.sv",
    "rtl/top_regs.sv",
    "rtl/link_out.sv",
    "rtl/rx_phy.sv",
    "rtl/arb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arb_top_tb",
    "files": [
      "tb/phy_bench_pkg.sv",
      "tb/frame_model_pkg.sv",
      "tb/record_check_pkg.sv",
      "tb/ahb_master.sv",
      "tb/link_sink.sv",
      "tb/arb_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=decode +port=1 +lead=1",
      "+test=arbitration",
      "+test=arbitration +port=1",
      "+test=failures",
      "+test=failures +port=1 +lead=1",
      "+test=credits",
      "+test=resets",
      "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers",
      "+test=decoder"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "rx_phy",
    "line_decoder",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
