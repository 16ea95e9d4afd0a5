{
  "top": "lku",
  "files": [
    "build/eco/src/rtl/lku_pkg.sv",
    "build/eco/src/rtl/lku_tile_arith_pkg.sv",
    "build/eco/src/rtl/lku_tile_schedule_pkg.sv",
    "build/eco/src/rtl/lku_clock_gate.sv",
    "build/eco/src/rtl/lku_mul.sv",
    "build/eco/src/rtl/lku_tile_window_store.sv",
    "build/eco/src/rtl/lku_tile_datapath.sv",
    "build/eco/src/rtl/lku_tile_input.sv",
    "build/eco/src/rtl/lku_tile_sequencer.sv",
    "build/eco/src/rtl/lku_tile_outbuf.sv",
    "build/eco/src/rtl/lku_tile.sv",
    "build/eco/src/rtl/lku_fifo.sv",
    "build/eco/src/rtl/lku_reset_sync.sv",
    "build/eco/src/rtl/lku_histogram_ram.sv",
    "build/eco/src/rtl/lku_decoder.sv",
    "build/eco/src/rtl/lku_histogram.sv",
    "build/eco/src/rtl/lku_dealer.sv",
    "build/eco/src/rtl/lku_spine_stage.sv",
    "build/eco/src/rtl/lku_collector.sv",
    "build/eco/src/rtl/lku.sv"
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
    "sync": false
  },
  "bench": {
    "top": "lku_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/lku_tb_pkg.sv",
      "tb/lku_stimulus_pkg.sv",
      "tb/lku_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=errors",
      "+test=windows",
      "+test=histogram",
      "+test=jobs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lku_model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "lku_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/lku_func.sdc"
    ]
  },
  "goal": {
    "figure": "row_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
