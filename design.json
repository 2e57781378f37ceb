{
  "top": "market_pag",
  "files": [
    "rtl/market_pag_bank.sv",
    "rtl/market_pag_bank_ports.sv",
    "rtl/market_pag_booth_encoder.sv",
    "rtl/market_pag_booth_tree.sv",
    "rtl/market_pag_clock_gate.sv",
    "rtl/market_pag_compare.sv",
    "rtl/market_pag_fill.sv",
    "rtl/market_pag_interp.sv",
    "rtl/market_pag_lane.sv",
    "rtl/market_pag_merge_queue.sv",
    "rtl/market_pag_merger.sv",
    "rtl/market_pag_network.sv",
    "rtl/market_pag_partial_merger.sv",
    "rtl/market_pag_passthru.sv",
    "rtl/market_pag_point_queue.sv",
    "rtl/market_pag_pose_multiplier.sv",
    "rtl/market_pag_pose_table.sv",
    "rtl/market_pag_reducer.sv",
    "rtl/market_pag_reset.sv",
    "rtl/market_pag_sched.sv",
    "rtl/market_pag_skid_buffer.sv",
    "rtl/market_pag_sorter.sv",
    "rtl/market_pag_stream_in.sv",
    "rtl/market_pag_stream_out.sv",
    "rtl/market_pag_tile_fifo.sv",
    "rtl/market_pag.sv"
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
    "top": "market_pag_tb",
    "files": [
      "model/market_pag_model_pkg.sv",
      "tb/market_pag_tb_pkg.sv",
      "tb/market_pag_bench.sv",
      "tb/market_pag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=backpressure",
      "+test=columns",
      "+test=pose_write",
      "+test=reset",
      "+test=tiles",
      "+test=config",
      "+test=saturation",
      "+test=stall",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/market_pag_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
