{
  "top": "bsd_slice",
  "files": [
    "rtl/bsd_sync_2ff.sv",
    "rtl/bsd_reset_sync.sv",
    "rtl/bsd_clock_gate.sv",
    "rtl/bsd_sram_sp_256x128.sv",
    "rtl/bsd_sram_2p_128x64.sv",
    "rtl/bsd_ingress.sv",
    "rtl/bsd_sequencer.sv",
    "rtl/bsd_expander.sv",
    "rtl/bsd_merge_lane.sv",
    "rtl/bsd_merge.sv",
    "rtl/bsd_sorter.sv",
    "rtl/bsd_traceback.sv",
    "rtl/bsd_ring_node.sv",
    "rtl/bsd_slice.sv"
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
      "tb/bsd_model_check.sv",
      "tb/bsd_stimulus.sv",
      "tb/bsd_slice_tb.sv"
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
