{
  "top": "boiro_tile",
  "files": [
    "rtl/common/boiro_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/pe_multiplier.sv",
    "rtl/tile/tile_pe.sv",
    "rtl/tile/tile_delay_pointer.sv",
    "rtl/tile/tile_delay_line.sv",
    "rtl/tile/tile_switch.sv",
    "rtl/tile/tile_context.sv",
    "rtl/tile/boiro_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "boiro_cgra_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/cgra_reset_pipeline.sv",
      "rtl/top/cgra_channel_stage.sv",
      "rtl/top/cgra_ingress.sv",
      "rtl/top/cgra_egress.sv",
      "rtl/top/cgra_register_port.sv",
      "rtl/top/cgra_context_loader.sv",
      "rtl/top/cgra_phase_sequencer.sv",
      "rtl/top/boiro_cgra.sv",
      "model/boiro_model.sv",
      "tb/boiro_tb_pkg.sv",
      "tb/boiro_cgra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_tile_r0_c0",
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=resets",
      "+test=first_cycle",
      "+test=collisions",
      "+test=accumulate",
      "+test=register_map",
      "+test=delays +rp_period_ns=1.3",
      "+test=register_map +rp_period_ns=9.7",
      "+test=random +seed=1",
      "+test=random +seed=2 +rp_period_ns=1.3",
      "+test=egress_enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/boiro_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/boiro_tile/config.mk",
    "sdc": [
      "constraints/boiro_tile.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
