{
  "top": "biela_irc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/irc_model.py",
  "macros": ["fakeregfile_128x64", "irc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/biela_irc/config.mk", "sdc": ["constraints/biela_irc.func.sdc"]},
  "goal": {"figure": "bench_inversion_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
