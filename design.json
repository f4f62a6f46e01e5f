{
  "top": "llanidloes_rld",
  "files": [
    "rtl/rld_pkg.sv",
    "rtl/rld_sync.sv",
    "rtl/rld_reset_sync.sv",
    "rtl/rld_clock_mux.sv",
    "rtl/rld_clock_gate.sv",
    "rtl/rld_sram_256x128.sv",
    "rtl/rld_ring_node.sv",
    "rtl/rld_ingest_fifo.sv",
    "rtl/rld_channel_classify.sv",
    "rtl/rld_combine.sv",
    "rtl/rld_evict_queue.sv",
    "rtl/rld_channel_registers.sv",
    "rtl/rld_channel.sv",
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
    "rtl/llanidloes_rld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ev_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ev_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ev_clk2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ev_clk3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ev_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ev_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ev_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ev_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llanidloes_rld_tb",
    "files": [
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rld_model.py",
  "macros": [
    "fakeram_256x128",
    "rld_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/llanidloes_rld.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
