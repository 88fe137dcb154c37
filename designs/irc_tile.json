{
  "top": "irc_tile",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_fp24_msub_part.sv",
    "rtl/irc_msub.sv",
    "rtl/irc_tile_elements.sv",
    "rtl/irc_tile_step.sv",
    "rtl/irc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/irc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/irc_tile/config.mk", "sdc": ["constraints/irc_tile.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
