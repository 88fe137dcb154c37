{
  "top": "biela_irc",
  "files": [
    "build/eco/src/rtl/irc_pkg.sv",
    "build/eco/src/rtl/irc_reset_sync.sv",
    "build/eco/src/rtl/irc_sync.sv",
    "build/eco/src/rtl/irc_clock_gate.sv",
    "build/eco/src/rtl/irc_axis_skid.sv",
    "build/eco/src/rtl/irc_stream_receiver.sv",
    "build/eco/src/rtl/irc_stream_writer.sv",
    "build/eco/src/rtl/irc_loader.sv",
    "build/eco/src/rtl/irc_sram_128x64.sv",
    "build/eco/src/rtl/irc_cov_buffer.sv",
    "build/eco/src/rtl/irc_reg_frontend.sv",
    "build/eco/src/rtl/irc_reg_crossing.sv",
    "build/eco/src/rtl/irc_reg_file.sv",
    "build/eco/src/rtl/irc_regs.sv",
    "build/eco/src/rtl/irc_fp24_add.sv",
    "build/eco/src/rtl/irc_fp24_msub_part.sv",
    "build/eco/src/rtl/irc_msub.sv",
    "build/eco/src/rtl/irc_msub_real.sv",
    "build/eco/src/rtl/irc_recip.sv",
    "build/eco/src/rtl/irc_fp24_scale.sv",
    "build/eco/src/rtl/irc_tile_elements.sv",
    "build/eco/src/rtl/irc_tile_step.sv",
    "build/eco/src/rtl/irc_tile.sv",
    "build/eco/src/rtl/irc_return.sv",
    "build/eco/src/rtl/irc_pivot.sv",
    "build/eco/src/rtl/irc_channel.sv",
    "build/eco/src/rtl/irc_launch.sv",
    "build/eco/src/rtl/irc_sequencer.sv",
    "build/eco/src/rtl/irc_weight_out.sv",
    "build/eco/src/rtl/biela_irc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "biela_irc_tb",
    "files": ["build/eco/src/tb/models/fakeregfile_128x64.sv", "build/eco/src/tb/biela_irc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=framing +seed=1",
      "+test=corners +seed=1",
      "+test=registers +seed=1",
      "+test=apart +seed=1",
      "+test=reset_compute +seed=29",
      "+test=reset_compute +seed=2 +reg_period_ns=7.3",
      "+test=reset_reg +seed=1",
      "+test=reset_reg +seed=2 +reg_period_ns=3.7",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +reg_period_ns=6.3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/irc_model.py",
  "macros": ["fakeregfile_128x64", "irc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/biela_irc/config.mk", "sdc": ["constraints/biela_irc.func.sdc"]},
  "goal": {"figure": "bench_inversion_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
