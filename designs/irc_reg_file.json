{
  "top": "irc_reg_file",
  "files": ["rtl/irc_reg_file.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tb_status_channel_framing",
    "files": ["tb/unit/tb_status_channel_framing.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+seed=1", "+test=counters"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
