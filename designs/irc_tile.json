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
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "biela_irc_tb",
    "files": [
      "rtl/irc_reset_sync.sv",
      "rtl/irc_sync.sv",
      "rtl/irc_axis_skid.sv",
      "rtl/irc_stream_receiver.sv",
      "rtl/irc_stream_writer.sv",
      "rtl/irc_loader.sv",
      "rtl/irc_sram_128x64.sv",
      "rtl/irc_cov_buffer.sv",
      "rtl/irc_reg_frontend.sv",
      "rtl/irc_reg_crossing.sv",
      "rtl/irc_reg_file.sv",
      "rtl/irc_regs.sv",
      "rtl/irc_fp24_add.sv",
      "rtl/irc_msub_real.sv",
      "rtl/irc_recip.sv",
      "rtl/irc_fp24_scale.sv",
      "rtl/irc_return.sv",
      "rtl/irc_pivot.sv",
      "rtl/irc_channel.sv",
      "rtl/irc_launch.sv",
      "rtl/irc_sequencer.sv",
      "rtl/irc_weight_out.sv",
      "rtl/biela_irc.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/biela_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    ],
    "instance": "dut.u_tile_s0_l0"
  },
  "spec": "doc/plan.rst",
  "model": "model/irc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/irc_tile/config.mk",
    "sdc": [
      "constraints/irc_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
