{
  "top": "ess_slice",
  "files": [
    "build/ess_slice_b_source/rtl/ess_clock_gate.sv",
    "build/ess_slice_b_source/rtl/ess_sram_256x128.sv",
    "build/ess_slice_b_source/rtl/ess_sram_256x64.sv",
    "build/ess_slice_b_source/rtl/ess_lane.sv",
    "build/ess_slice_b_source/rtl/ess_column_fetch.sv",
    "build/ess_slice_b_source/rtl/ess_index_buffer.sv",
    "build/ess_slice_b_source/rtl/ess_packer.sv",
    "build/ess_slice_b_source/rtl/ess_output_merge.sv",
    "build/ess_slice_b_source/rtl/ess_passthrough.sv",
    "build/ess_slice_b_source/rtl/ess_control.sv",
    "build/ess_slice_b_source/rtl/ess_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "aclk",
      "period_ns": 1.8824,
      "target_ns": 1.8824
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ess_slice_tb",
    "files": [
      "build/ess_slice_b_source/tb/ess_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=start_gap",
      "+test=reload",
      "+test=enables",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=corners",
      "+test=status_lanes",
      "+test=status_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ess_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ess_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_amplitudes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
