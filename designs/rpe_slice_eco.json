{
  "top": "rpe_slice",
  "files": [
    "build/eco/src/rtl/rpe_pkg.sv",
    "build/eco/src/rtl/rpe_clock_gate.sv",
    "build/eco/src/rtl/rpe_sram_2p.sv",
    "build/eco/src/rtl/rpe_gf_mul.sv",
    "build/eco/src/rtl/rpe_slice_staging.sv",
    "build/eco/src/rtl/rpe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pacaya_rpe_tb",
    "files": [
      "build/eco/src/rtl/rpe_sync.sv",
      "build/eco/src/rtl/rpe_reset_sync.sv",
      "build/eco/src/rtl/rpe_skid.sv",
      "build/eco/src/rtl/rpe_crc16.sv",
      "build/eco/src/rtl/rpe_ingress.sv",
      "build/eco/src/rtl/rpe_egress.sv",
      "build/eco/src/rtl/rpe_solver.sv",
      "build/eco/src/rtl/rpe_desc_port.sv",
      "build/eco/src/rtl/rpe_context_table.sv",
      "build/eco/src/rtl/rpe_status_queue.sv",
      "build/eco/src/rtl/rpe_sequencer.sv",
      "build/eco/src/rtl/rpe_cdc_edge.sv",
      "build/eco/src/rtl/rpe_cdc_reset.sv",
      "build/eco/src/rtl/rpe_ahb_engine.sv",
      "build/eco/src/rtl/rpe_ahb_regs.sv",
      "build/eco/src/rtl/pacaya_rpe.sv",
      "build/eco/src/tb/pacaya_rpe_tb.sv"
    ],
    "inc": ["build/eco/src/tb"],
    "data": ["build/eco/src/tests/cases/drains.hex"],
    "instance": "dut.u_slice0",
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
      "+test=hazards",
      "+test=verify",
      "+test=verify_stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/raid6.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rpe_slice/config.mk", "sdc": ["constraints/rpe_slice.sdc"]},
  "goal": {"figure": "bench_unit_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
