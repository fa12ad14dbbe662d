{
  "top": "dpd_adapter",
  "files": [
    "build/r14/src/rtl/dpd_adapter.sv",
    "build/r14/src/rtl/dpd_basis.sv",
    "build/r14/src/rtl/dpd_capture.sv",
    "build/r14/src/rtl/dpd_capture_ram.sv",
    "build/r14/src/rtl/dpd_cdc_handshake.sv",
    "build/r14/src/rtl/dpd_clock_gate.sv",
    "build/r14/src/rtl/dpd_coef.sv",
    "build/r14/src/rtl/dpd_cordic_rotate.sv",
    "build/r14/src/rtl/dpd_cordic_vector.sv",
    "build/r14/src/rtl/dpd_gain.sv",
    "build/r14/src/rtl/dpd_hub.sv",
    "build/r14/src/rtl/dpd_lane.sv",
    "build/r14/src/rtl/dpd_matrix_bank.sv",
    "build/r14/src/rtl/dpd_reset_sync.sv",
    "build/r14/src/rtl/dpd_ring_bridge.sv",
    "build/r14/src/rtl/dpd_ring_divider.sv",
    "build/r14/src/rtl/dpd_ring_node.sv",
    "build/r14/src/rtl/dpd_sequencer.sv",
    "build/r14/src/rtl/dpd_sync.sv",
    "build/r14/src/rtl/dpd_threshold_ram.sv",
    "build/r14/src/rtl/dpd_threshold_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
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
    "top": "dpd_adapter_tb",
    "files": [
      "build/r14/src/tb/dpd_adapter_tb.sv"
    ],
    "inc": [
      "build/r14/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=ring",
      "+test=backpressure",
      "+test=control",
      "+test=silent",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles_over_bound",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
