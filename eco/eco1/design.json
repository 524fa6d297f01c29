{
  "top": "uhuru_sync",
  "files": [
    "build/eco1/src/rtl/angle_lane.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/corr_lane.sv",
    "build/eco1/src/rtl/csi_buf.sv",
    "build/eco1/src/rtl/csi_in.sv",
    "build/eco1/src/rtl/csi_out.sv",
    "build/eco1/src/rtl/csr.sv",
    "build/eco1/src/rtl/event_counters.sv",
    "build/eco1/src/rtl/fit_acc.sv",
    "build/eco1/src/rtl/fit_control.sv",
    "build/eco1/src/rtl/fit_norm.sv",
    "build/eco1/src/rtl/fit_recip.sv",
    "build/eco1/src/rtl/fit_solve.sv",
    "build/eco1/src/rtl/phasor_gen.sv",
    "build/eco1/src/rtl/reset_stage.sv",
    "build/eco1/src/rtl/session_state.sv",
    "build/eco1/src/rtl/sincos_table.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/stream_fifo.sv",
    "build/eco1/src/rtl/tone_tracker.sv",
    "build/eco1/src/rtl/track_seed.sv",
    "build/eco1/src/rtl/uhuru_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uhuru_sync_tb",
    "files": [
      "build/eco1/src/tb/models/icg_model.sv",
      "build/eco1/src/tb/uhuru_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors",
      "build/eco1/src/tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sessions",
      "+test=backpressure",
      "+test=gaps",
      "+test=lengths",
      "+test=fades",
      "+test=slopes",
      "+test=csr",
      "+test=clear",
      "+test=reset",
      "+test=reset_regs +vectors=build/eco1/src/tb/vectors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/uhuru_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/uhuru_sync.sdc"
    ]
  },
  "goal": {
    "figure": "bench_meas_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Newton Raphson Divider Based on Improved Reciprocal Approximation Algorithm"
    ]
  }
}
