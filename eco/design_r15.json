{
  "top": "bsd_slice",
  "files": [
    "build/metal_eco/r15/source/rtl/bsd_sync_2ff.sv",
    "build/metal_eco/r15/source/rtl/bsd_reset_sync.sv",
    "build/metal_eco/r15/source/rtl/bsd_clock_gate.sv",
    "build/metal_eco/r15/source/rtl/bsd_sram_sp_256x128.sv",
    "build/metal_eco/r15/source/rtl/bsd_sram_2p_128x64.sv",
    "build/metal_eco/r15/source/rtl/bsd_ingress.sv",
    "build/metal_eco/r15/source/rtl/bsd_sequencer.sv",
    "build/metal_eco/r15/source/rtl/bsd_expander.sv",
    "build/metal_eco/r15/source/rtl/bsd_merge_lane.sv",
    "build/metal_eco/r15/source/rtl/bsd_merge.sv",
    "build/metal_eco/r15/source/rtl/bsd_sorter.sv",
    "build/metal_eco/r15/source/rtl/bsd_traceback.sv",
    "build/metal_eco/r15/source/rtl/bsd_ring_node.sv",
    "build/metal_eco/r15/source/rtl/bsd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsd_slice_tb",
    "files": [
      "model/fakeram_256x128.sv",
      "model/fakeregfile_128x64.sv",
      "model/bsd_model.sv",
      "build/metal_eco/r15/source/tb/bsd_model_check.sv",
      "build/metal_eco/r15/source/tb/bsd_stimulus.sv",
      "build/metal_eco/r15/source/tb/bsd_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=short_chunks",
      "+test=forced",
      "+test=forced_stalls +seed=2",
      "+test=queue_full",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=chunk_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsd_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bsd_slice_func.sdc",
      "constraints/bsd_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_beam",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
