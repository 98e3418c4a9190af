{
  "top": "pme",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/grid_ram.sv",
    "rtl/wide_ram.sv",
    "rtl/booth_product.sv",
    "rtl/product_finish.sv",
    "rtl/pipe_multiplier.sv",
    "rtl/async_fifo.sv",
    "rtl/net_rx.sv",
    "rtl/pme_ctrl.sv",
    "rtl/spline.sv",
    "rtl/lane.sv",
    "rtl/grid_bank.sv",
    "rtl/grid_array.sv",
    "rtl/kspace.sv",
    "rtl/fft_link.sv",
    "rtl/force_sum.sv",
    "rtl/pme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "net_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/net_source.sv",
      "tb/force_sink.sv",
      "tb/fft_engine.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=tile_edge",
      "+test=backpressure",
      "+test=ordering",
      "+test=core_reset",
      "+test=core_reset_transfer",
      "+test=net_reset",
      "+test=both_resets",
      "+test=sweep",
      "+test=random_start +verilator+rand+reset+2",
      "+test=reset_bounds"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_cycles_per_particle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
