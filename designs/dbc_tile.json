{
  "top": "dbc_tile",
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
    "rtl/dbc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941175,
      "target_ns": 0.941175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbc_tile_tb",
    "files": [
      "tb/dbc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_*.hex"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=nominal",
      "+test=cubic",
      "+test=delays",
      "+test=update",
      "+test=snapshot",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbc_tile/config.mk",
    "sdc": [
      "constraints/dbc_tile.sdc"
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
