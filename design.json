{
  "top": "uhuru_sync",
  "files": [
    "rtl/angle_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/corr_lane.sv",
    "rtl/csi_buf.sv",
    "rtl/csi_in.sv",
    "rtl/csi_out.sv",
    "rtl/csr.sv",
    "rtl/event_counters.sv",
    "rtl/fit_acc.sv",
    "rtl/fit_control.sv",
    "rtl/fit_norm.sv",
    "rtl/fit_recip.sv",
    "rtl/fit_solve.sv",
    "rtl/phasor_gen.sv",
    "rtl/reset_stage.sv",
    "rtl/session_state.sv",
    "rtl/sincos_table.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_fifo.sv",
    "rtl/tone_tracker.sv",
    "rtl/track_seed.sv",
    "rtl/uhuru_sync.sv"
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
      "tb/models/icg_model.sv",
      "tb/uhuru_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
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
      "+test=reset_regs"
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
