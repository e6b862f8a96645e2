{
  "top": "hudson_dbc",
  "files": [
    "rtl/dbc_pkg.sv",
    "rtl/dbc_clock_gate.sv",
    "rtl/dbc_table.sv",
    "rtl/dbc_amp_inverse.sv",
    "rtl/dbc_recombine.sv",
    "rtl/dbc_accumulator.sv",
    "rtl/dbc_correlator.sv",
    "rtl/dbc_chain_node.sv",
    "rtl/dbc_delay_line.sv",
    "rtl/dbc_dither.sv",
    "rtl/dbc_tile_settings.sv",
    "rtl/dbc_tile.sv",
    "rtl/dbc_reset_sync.sv",
    "rtl/dbc_tile_reset.sv",
    "rtl/dbc_sram.sv",
    "rtl/dbc_sram_port.sv",
    "rtl/dbc_axi_regs.sv",
    "rtl/dbc_settings.sv",
    "rtl/dbc_core_regs.sv",
    "rtl/dbc_load_control.sv",
    "rtl/dbc_loader.sv",
    "rtl/dbc_aligner.sv",
    "rtl/dbc_est_multiplier.sv",
    "rtl/dbc_est_divider.sv",
    "rtl/dbc_est_difference.sv",
    "rtl/dbc_est_column.sv",
    "rtl/dbc_est_channel.sv",
    "rtl/dbc_estimator.sv",
    "rtl/hudson_dbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941175,
      "target_ns": 0.941175
    },
    {
      "port": "clk_reg",
      "period_ns": 1.88235,
      "target_ns": 1.88235
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hudson_dbc_tb",
    "files": [
      "tb/hudson_dbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_*.hex"
    ],
    "seconds": 45,
    "plusargs": [
      "+test=workload",
      "+test=regmap",
      "+test=reset",
      "+test=sysref",
      "+test=estwrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x128",
    "dbc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hudson_dbc/config.mk",
    "sdc": [
      "constraints/hudson_dbc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
