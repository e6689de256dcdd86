{
  "top": "argent_cmp",
  "files": [
    "rtl/cmp_sync.sv",
    "rtl/cmp_reset_sync.sv",
    "rtl/cmp_clock_mux.sv",
    "rtl/cmp_clock_divider.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_regfile_64x64.sv",
    "rtl/cmp_regfile_128x64.sv",
    "rtl/cmp_sram_256x64.sv",
    "rtl/cmp_sram_256x128.sv",
    "rtl/cmp_fifo_flush.sv",
    "rtl/cmp_bfp_quantizer.sv",
    "rtl/cmp_bit_packer.sv",
    "rtl/cmp_burst_gate.sv",
    "rtl/cmp_csr.sv",
    "rtl/cmp_grant_table.sv",
    "rtl/cmp_ingress_fifo.sv",
    "rtl/cmp_map_fifo.sv",
    "rtl/cmp_rate_loop.sv",
    "rtl/cmp_reorder_buffer.sv",
    "rtl/cmp_stats.sv",
    "rtl/cmp_uplink_fifo.sv",
    "rtl/cmp_uplink_framer.sv",
    "rtl/argent_cmp.sv"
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
      "model/argent_cmp_model.sv",
      "tb/argent_cmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=grants",
      "+test=grants +seed=2 +loop_kp=94 +loop_shift=9",
      "+test=backpressure",
      "+test=reset_each",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=registers",
      "+test=test_mode",
      "+test=full_grant +full_grant_cycles=30000",
      "+test=reset_flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/argent_cmp_model.sv",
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
