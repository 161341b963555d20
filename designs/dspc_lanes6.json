{
  "top": "dspc",
  "files": [
    "rtl/dspc_pkg.sv",
    "rtl/dspc_sync.sv",
    "rtl/dspc_reset_sync.sv",
    "rtl/dspc_clock_gate.sv",
    "rtl/dspc_enable_gate.sv",
    "rtl/dspc_sram.sv",
    "rtl/dspc_async_fifo.sv",
    "rtl/dspc_stream_in.sv",
    "rtl/dspc_sequencer.sv",
    "rtl/dspc_stream_out.sv",
    "rtl/dspc_lane.sv",
    "rtl/dspc_network.sv",
    "rtl/dspc_crossbar.sv",
    "rtl/dspc_agu.sv",
    "rtl/dspc_twiddle.sv",
    "rtl/dspc_fft_control.sv",
    "rtl/dspc_fir_control.sv",
    "rtl/dspc_engine.sv",
    "rtl/dspc.sv"
  ],
  "inc": [],
  "defines": {
    "DSPC_LANES": "6"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dspc_tb",
    "files": [
      "tb/dspc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fft2048",
      "+test=fft_sizes",
      "+test=fullscale",
      "+test=fir32",
      "+test=fir_sizes",
      "+test=switch",
      "+test=malformed",
      "+test=backpressure",
      "+test=ratio",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dspc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft2048_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptation of The ePUMA DSP Platform for Coarse Grain Configurability"
    ]
  }
}
