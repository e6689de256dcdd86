{
  "top": "argent_cmp",
  "files": [
    "build/metal/src/rtl/cmp_sync.sv",
    "build/metal/src/rtl/cmp_reset_sync.sv",
    "build/metal/src/rtl/cmp_clock_mux.sv",
    "build/metal/src/rtl/cmp_clock_divider.sv",
    "build/metal/src/rtl/cmp_clock_gate.sv",
    "build/metal/src/rtl/cmp_regfile_64x64.sv",
    "build/metal/src/rtl/cmp_regfile_128x64.sv",
    "build/metal/src/rtl/cmp_sram_256x64.sv",
    "build/metal/src/rtl/cmp_sram_256x128.sv",
    "build/metal/src/rtl/cmp_fifo_flush.sv",
    "build/metal/src/rtl/cmp_bfp_quantizer.sv",
    "build/metal/src/rtl/cmp_bit_packer.sv",
    "build/metal/src/rtl/cmp_burst_gate.sv",
    "build/metal/src/rtl/cmp_csr.sv",
    "build/metal/src/rtl/cmp_grant_table.sv",
    "build/metal/src/rtl/cmp_ingress_fifo.sv",
    "build/metal/src/rtl/cmp_map_fifo.sv",
    "build/metal/src/rtl/cmp_rate_loop.sv",
    "build/metal/src/rtl/cmp_reorder_buffer.sv",
    "build/metal/src/rtl/cmp_stats.sv",
    "build/metal/src/rtl/cmp_uplink_fifo.sv",
    "build/metal/src/rtl/cmp_uplink_framer.sv",
    "build/metal/src/rtl/argent_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_fe",
      "period_ns": 4.8828125,
      "target_ns": 4.8828125
    },
    {
      "port": "clk_mac",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "argent_cmp_tb",
    "files": [
      "build/metal/src/model/argent_cmp_model.sv",
      "build/metal/src/tb/argent_cmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=grants",
      "+test=grants +seed=2",
      "+test=backpressure",
      "+test=reset_fe",
      "+test=reset_mac",
      "+test=reset_core",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/argent_cmp_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/argent_cmp_func.sdc",
      "constraints/argent_cmp_shift.sdc",
      "constraints/argent_cmp_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
