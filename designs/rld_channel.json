{
  "top": "rld_channel",
  "files": [
    "rtl/rld_pkg.sv",
    "rtl/rld_sync.sv",
    "rtl/rld_reset_sync.sv",
    "rtl/rld_clock_mux.sv",
    "rtl/rld_clock_gate.sv",
    "rtl/rld_ring_node.sv",
    "rtl/rld_ingest_fifo.sv",
    "rtl/rld_channel_classify.sv",
    "rtl/rld_combine.sv",
    "rtl/rld_evict_queue.sv",
    "rtl/rld_channel_registers.sv",
    "rtl/rld_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ev_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ev_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llanidloes_rld_tb",
    "files": [
      "rtl/rld_pkg.sv",
      "rtl/rld_sram_256x128.sv",
      "rtl/rld_bank_pipeline.sv",
      "rtl/rld_bank.sv",
      "rtl/rld_sequencer.sv",
      "rtl/rld_compressor.sv",
      "rtl/rld_multiplier.sv",
      "rtl/rld_normalize.sv",
      "rtl/rld_interpolate.sv",
      "rtl/rld_reciprocal.sv",
      "rtl/rld_log2.sv",
      "rtl/rld_exp.sv",
      "rtl/rld_solver.sv",
      "rtl/rld_result.sv",
      "rtl/rld_ring.sv",
      "rtl/rld_gate_ctrl.sv",
      "rtl/llanidloes_rld.sv",
      "tb/rld_event_sender.sv",
      "tb/llanidloes_rld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=lowflux",
      "+test=reset_core",
      "+test=reset_ev",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=collisions",
      "+test=saturation",
      "+test=stalls",
      "+test=ring",
      "+test=wake"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/plan.rst",
  "model": "model/rld_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rld_channel.mk",
    "sdc": [
      "constraints/rld_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
