{
  "top": "fdtd_top",
  "files": [
    "rtl/fdtd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/stream_buffer.sv",
    "rtl/tile_fifo.sv",
    "rtl/lane_round.sv",
    "rtl/window_rf.sv",
    "rtl/lane.sv",
    "rtl/damping.sv",
    "rtl/tile_trace_fifo.sv",
    "rtl/tile_ctrl.sv",
    "rtl/cfg_decode.sv",
    "rtl/egress.sv",
    "rtl/fdtd_top.sv",
    "rtl/feeder.sv",
    "rtl/feeder_bank.sv",
    "rtl/frame_counter.sv",
    "rtl/ingest.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x256.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_pipe.sv",
    "rtl/top_slot_stage.sv",
    "rtl/trace_merge.sv",
    "rtl/trace_queue.sv",
    "rtl/fdtd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fdtd_tb",
    "files": [
      "tb/fdtd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=frames",
      "+test=sizes",
      "+test=dense",
      "+test=reset_stall",
      "+test=reset_mid +seed=3",
      "+test=reset_mid +seed=4",
      "+test=reset_min",
      "+test=noconfig",
      "+test=burst"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fdtd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fdtd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdtd_top.mk",
    "sdc": [
      "constraints/fdtd_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
