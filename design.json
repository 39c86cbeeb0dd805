{
  "top": "boiro_cgra",
  "files": [
    "rtl/common/boiro_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tile/pe_multiplier.sv",
    "rtl/tile/tile_pe.sv",
    "rtl/tile/tile_delay_pointer.sv",
    "rtl/tile/tile_delay_line.sv",
    "rtl/tile/tile_switch.sv",
    "rtl/tile/tile_context.sv",
    "rtl/tile/boiro_tile.sv",
    "rtl/top/cgra_reset_pipeline.sv",
    "rtl/top/cgra_channel_stage.sv",
    "rtl/top/cgra_ingress.sv",
    "rtl/top/cgra_egress.sv",
    "rtl/top/cgra_lane_status.sv",
    "rtl/top/cgra_register_port.sv",
    "rtl/top/cgra_context_loader.sv",
    "rtl/top/cgra_phase_sequencer.sv",
    "rtl/top/boiro_cgra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_rp",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boiro_cgra_tb",
    "files": [
      "model/boiro_model.sv",
      "tb/boiro_tb_pkg.sv",
      "tb/boiro_cgra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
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
  "macros": [
    "boiro_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/boiro_cgra/config.mk",
    "sdc": [
      "constraints/boiro_cgra.sdc"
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
