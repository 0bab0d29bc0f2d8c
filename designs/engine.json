{
  "top": "aln_engine",
  "files": [
    "rtl/aln_band_ctrl.sv",
    "rtl/aln_base_streamer.sv",
    "rtl/aln_best_reduce.sv",
    "rtl/aln_clock_gate.sv",
    "rtl/aln_engine.sv",
    "rtl/aln_feed_station.sv",
    "rtl/aln_handshake_rx.sv",
    "rtl/aln_handshake_tx.sv",
    "rtl/aln_pe.sv",
    "rtl/aln_reg_bridge.sv",
    "rtl/aln_reg_file.sv",
    "rtl/aln_reset_sync.sv",
    "rtl/aln_result_fifo.sv",
    "rtl/aln_result_format.sv",
    "rtl/aln_result_station.sv",
    "rtl/aln_sram_256x128.sv",
    "rtl/aln_sram_256x64.sv",
    "rtl/aln_sync.sv",
    "rtl/aln_tb_walker.sv",
    "rtl/aln_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "aln_engine_tb",
    "files": [
      "tb/aln_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=moves",
      "+test=ties",
      "+test=extreme",
      "+test=zdrop",
      "+test=review_r1",
      "+test=random",
      "+test=stall",
      "+test=traffic",
      "+test=overflow",
      "+test=resets",
      "+test=rearm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aln_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "aln_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
