{
  "top": "pacaya_rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_skid.sv",
    "rtl/rpe_sram_2p.sv",
    "rtl/rpe_gf_mul.sv",
    "rtl/rpe_crc16.sv",
    "rtl/rpe_slice_staging.sv",
    "rtl/rpe_slice.sv",
    "rtl/rpe_ingress.sv",
    "rtl/rpe_egress.sv",
    "rtl/rpe_solver.sv",
    "rtl/rpe_desc_port.sv",
    "rtl/rpe_context_table.sv",
    "rtl/rpe_status_queue.sv",
    "rtl/rpe_sequencer.sv",
    "rtl/rpe_cdc_edge.sv",
    "rtl/rpe_cdc_reset.sv",
    "rtl/rpe_ahb_engine.sv",
    "rtl/rpe_ahb_regs.sv",
    "rtl/pacaya_rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pacaya_rpe_tb",
    "files": [
      "tb/pacaya_rpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/drains.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=rebuild",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=engine_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raid6.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rpe_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pacaya_rpe/config.mk",
    "sdc": [
      "constraints/pacaya_rpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
