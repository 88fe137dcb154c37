Biela-IRC
=========

Biela-IRC is a 16x16 complex Gauss-Jordan weight solver for massive-MIMO uplink interference rejection. It takes a beam-space covariance and four channel columns on two AXI4-Stream inputs, adds diagonal loading, inverts the matrix in place and returns 16x4 rejection weights with one SINR per layer, one matrix every 398 cycles at 850 MHz. Numbers are FP24 (sign, 8-bit exponent, 15-bit fraction), bit-exact against the reference model in `model/`. It is hardened on ASAP7 as 16 copies of one logic-only tile (`irc_tile`, one 4x4 block of the matrix and two complex multiply-subtract cells) under a top (`biela_irc`) that holds the sequencer, the reciprocal, the SINR lanes and a ping-pong covariance buffer of four 128x64 two-port SRAMs.

![The routed biela_irc: 16 tiles over the control strip, 368.5 x 434.2 um](doc/images/biela_irc.png)

The specification starts at [doc/index.rst](doc/index.rst): the interface, the specification with its arithmetic and floorplan, the tile array's protocol, the constraints, the floorplan, the design review and the integration notes.

Status
------

Release 1.5 is the release that this README describes. It is release 1.4 with two changes at the register port, in a new layout of the top: STATUS busy now stays 1 for a matrix until its SINR beat is accepted, where release 1.4 read 0 for one cycle before a lone matrix's SINR beat was offered, and STATUS bit 7 reports a channel framing error (Biela-IRC interface, section Registers; Biela-IRC releases, section Release 1.5). The tile is release 1.4's. The figures below come from the release run of 1.5, a clean `make signoff SIGNOFF_FLAGS=--release` of commit 842e9e1 from an empty build folder (runs/release_signoff.rst, section Release 1.5), unless a row names another run.

| Level | Verdict of the release run (`signoff run --release`) |
| --- | --- |
| `irc_tile` | SIGNOFF PASS, 29 checks, 6 of 6 release faults caught, record within 2%, lock passed |
| `biela_irc` | SIGNOFF PASS, 31 checks, 4 of 4 release faults caught, record within 2%, lock passed |

All 19 steps of the release run passed in 126 min 47 s: both sign-off runs, the hand-off views and every script of our own, flat timing, the spare checks, the STATUS benches, the register file's mutants and the base digests included. signoff/pending is empty, and release 1.5 is signed off (tag v1.5; its commits after 842e9e1 change only the README, doc/, runs/ and eco/base/). Release 1.4 (tag v1.4) remains the release of the earlier masks.

Closed in this release:
- STATUS busy while a lone matrix drains. The weight output's busy left out the SINR beat while it waited a cycle in the row buffer for the output register, so a STATUS read in that cycle gave 0x00 before the matrix's flags and DONE_COUNT had moved. Busy now also holds while any buffer entry holds a beat. `tb/biela_irc_busy_tb.sv` places a STATUS read in every cycle of the drain, with the SINR beat taken at once and held, and judges every fall of busy in random traffic over 32 matrices; it misses 19 of 1,055 checks on release 1.4's RTL and passes on seeds 1 to 3, and it found no gap at any other hand-over (runs/status_busy_drain.rst).
- STATUS bit 7, channel framing, sticky and W1C, with its unit and top-level benches (runs/eco_status_bit7.rst) and the register file's mutants (`make reg-file-mutants`).
- The interface page now states what unnamed register bits hold, when channel packets are taken while CTRL.enable is 0, when a buffer set counts in STATUS, where LAST_CYCLES starts after a reset, what the covariance wait bound covers, what follows a framing error, and the range of `clk_reg` (110 to 200 MHz) that the 16-cycle minimum of `rst_n` needs. The constraints page says how each level times `scan_en` in the flow.

Open: none. Release 1.4.1 (bit 7 alone, as a metal-only ECO on release 1.4's base layers) was never signed off, and release 1.5 takes its place. The ECO's patch, scripts, configuration and self-test (`eco/`, `mk/eco.mk`, `mk/eco_selftest.mk`, `signoff/biela_irc_eco.toml`, `tests/eco/`) stay in the tree outside the build and CI; they run at commit 68b9dbd, where `make signoff` rebuilds release 1.4 and applies them. With the busy repair as a second patch, that ECO stage left the repair out of its change list, because it finds changed points by random simulation and the repair shows only when every other busy term is 0 (runs/status_busy_drain.rst, section Metal-only ECO tried first). So the repair went into a new layout.

Against release 1.4 the new top signs off at +131.6 ps setup (+128.5 in 1.4) and +8.1 ps hold (+8.4), with 40,797 synthesized cells (40,936), 186.7 mW (187.0) and IR drop 1.82% and 1.44% at SS. Its clock tree spans 520.1 to 561.2 ps at SS with 41.1 ps of skew (521.2 to 548.7 ps and 27.5 ps in 1.4). `eco/base/` holds release 1.5's base digests, from the release run's build.

Known limits:
- The pivot unit's and the whole loader's equivalence with release 1.2 got no answer from the checker. 97 points of the lanes' result registers and the loader's idle data registers rest on 200,000 cycles of side-by-side simulation, the unit benches and the top-level bench.
- Two mutant survivors have no test: the register port's request synchronizer without reset (the interface lets an abandoned write take effect or not, and the mutant only moves that window) and the inverted clock of element 9 (never read in the cycle of its write), as doc/verification.rst argues. The top's RTL check leaves 246 of 33,401 compare points to 20,000 random cycles, all registers behind significand products.
- The top's mutants run against the locked top-level bench, which reads STATUS through a mask and never in the cycle of row 39 of the design review, so a mutant of the busy term would survive it. The busy bench runs on the RTL alone and has no mutant run of its own. The register file's mutant run leaves the high bits of DONE_COUNT and the cycle counter, which its runs never reach.
- The tile's repair used more SLVT cells around the fixed spare clusters (16.3% of its cells against 11.5%), which took its leakage at SS from 0.362 to 0.432 mW.
- In the top's GDS, 239 of the cells that it shares with the tile's GDS hold every shape twice, once from each merged file. The copies are exact, so no mask changes, and the digest holds the cells as they are.
- Power and IR drop rest on the SRAM's typical-only view, so they are estimates. The top's DRC samples a part of its windows. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.
- `signoff run --release` refuses `--only` and `--record`, so the record was made in a run of its own on db7b506's layout, which the release run rebuilt byte for byte (SIGNOFF PASS, 30 checks), and the two spare release faults were run by hand before release 1.4.
- The ECO scripts of release 1.4.1 find changed logic by random simulation only and give no proof of their own (design review row 41).

Targets and results
-------------------

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| Clock 850 MHz (1.176 ns), setup with 35 ps uncertainty and 5% OCV, SS | tile +20.8 ps, top +131.6 ps | release run |
| Hold with 8 ps uncertainty, FF | tile +6.1 ps, top +8.1 ps | release run |
| One inversion every 448 cycles or fewer | 397.9 cycles (two cells); 478.9 at one cell, against 480 | bench workload; `make bench-one-cell` |
| Elimination step at most 20 cycles | 17 to 20 cycles | `make bench-step-time` |
| Tile about 26,000 cells, top about 18,000 of its own | tile 24,866, top 40,797 (runs/size_by_unit.rst gives every unit of release 1.4), with 243 and 399 spare cells beside them | release run |
| Insertion delay at most 595 ps to every flop, SS | 520.1 to 561.2 ps, spare flops included | `make block-latency` |
| Tile's own latency 200 to 260 ps, skew 80 ps | 222.8 to 247.4 ps, 24.6 ps | `make check-tile` |
| Skew across the block at most 100 ps | 41.1 ps (SS) | `make block-latency` |
| Tile square at 58% utilization, signals M1 to M5 | 83.16 um square, 58.5% at the floorplan (58.9% with the spares), 64.3% routed (63.9% without them) | release run, `make check-tile` |
| Top signals to M7, M8 and M9 for power, channels at most 10 um | 6.70 to 9.72 um | `make check-floorplan-top` |
| Static IR drop at most 3% per rail (tile 1%, top 2%), SS | tile 0.31%; top 1.82% (VDD) and 1.44% (VSS) at a 40 um bump array | release run |
| SLVT at most 35% of cells | tile 16.3%, top 9.3% | `make check-tile`, `make check-top` |
| Port budgets (cov_ 470, chan_ 530, wgt_ 590, reg_ 2250 ps) | met | release run |
| Top-level timing on the tile's views within 10 ps of flat | 3.50 ps at most, in OpenSTA, both modes and every corner | `make flat-timing` |
| Abstract's pins match | 599 pins, 296 north-south pairs | `make views` |
| Scan shift through every chain | tile: 4 chains of 936 or 937 flops; top: 16 chains of 4,319 to 4,324 flops and one of 76, all pass | `make scan-sim-tile`, `make scan-sim-top` |
| Power (sustained workload), SS | tile 8.91 mW, block 186.7 mW; at TT 10.33 and 212.8 mW, at FF 13.45 and 268.2 mW (estimates, SRAM typical view) | release run; `make power-corners` |
| Mutants and coverage | top 28 of 30 and 20 of 20, coverage 99.1% of lines and 99.2% of branches; tile 29 of 30 and 19 of 20, 97.8% and 100% | release run |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the arithmetic and peripheral unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the top-level bench with the step-time and return-bus monitors and the flags_overlap run (`make bench-step-time`), the tile's flow through global placement with the placed-design, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off of both levels, the four-state reset simulation, the STATUS benches (`make status-benches`) and the register file's mutants (`make reg-file-mutants`, two seeds). The steps run in three lanes side by side and the last line is `N passed, M failed`. On commit ec95023 `.ci/run` on a clean clone passed all 14 steps in 632 s on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command, the hand-off views and our own scripts at each level, the sign-off runs beside the builds and checks. It took 126 min 47 s in the release run of 1.5 and is not part of CI. `make power-corners` then runs both levels' power and IR checks at TT and FF on the same layouts, and `make equiv-rtl` proves the units that release 1.3 rewrote against release 1.2's RTL and the reciprocal against release 1.3's.

| Target | What it builds |
| --- | --- |
| `synth-tile`, `place-tile`, `route-tile`, `gds-tile`, `views-tile` | The tile through synthesis, placement, routing, GDS, and its LEF and Liberty views at SS, TT and FF |
| `synth-top`, `place-top`, `cts-top`, `route-top`, `gds-top` | The top on the tile's views |
| `check-tile`, `check-floorplan`, `check-floorplan-top`, `check-placed-tile` | Latency, skew, SLVT share and utilization, floorplan and scan targets, placed-design checks |
| `scan-sim-tile`, `scan-sim-top` | Scan shift simulation through every chain |
| `flat-timing` | The top timed flat with the routed tiles against the top on the tile's views |
| `views` | The hand-off set of both levels in `build/views/`, checked as a set, with its manifest |
| `equiv-tile` | Equivalence of the placed tile netlist with the RTL |
| `bench-step-time`, `bench-one-cell` | The top-level bench with the step-time monitor at two cells, and at one cell |
| `status-benches`, `reg-file-mutants` | The benches of STATUS bit 7 (register file and top) and of busy while a matrix drains, and mutants of the register file against its unit bench |
| `signoff` | Both levels from synthesis to GDS, their sign-off runs, the views and our own checks, with a count of steps passed and failed |
| `size-report` | Synthesized cells of every unit of both levels, with the hierarchy kept, flat and with free registers (`build/size/`) |
| `power-corners` | Power and IR drop of both levels at TT and FF on the routed layouts, beside sign-off's SS, with a table of the three corners |
| `check-spares-tile`, `check-spares-top`, `test-spares` | Each level's spare cells held to its plan in `flow/<level>/spares.txt` (cells, ties, scan chains, clock, placement and reach) in `build/spares/`, and the check itself on test layouts made from routed DEFs without spares |
| `equiv-rtl`, `equiv-rtl-sim` | Equivalence of the units that release 1.3 rewrote with release 1.2's RTL and of the reciprocal with release 1.3's, and the pivot unit of both releases side by side in simulation |
| `base-digest`, `check-base-digest`, `base-digest-faults` | Digests of both levels' base layers from the routed builds (`build/digest/`), the builds held to the release's digests in `eco/base/`, and the check run on planted faults (runs/base_digest.rst) |

The build folder `build/` is made by the first target that needs it; a link to a cache folder serves as well. The ECO targets of release 1.4.1 (`eco-stage` and the others of `mk/eco.mk` and `mk/eco_selftest.mk`) are part of the build at commit 68b9dbd only.

Tools
-----

The project needs the installed sign-off command `signoff`, which judges every level (configurations in `signoff/`, the specification's limits in `signoff/*.limits.toml`), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD, OpenSTA (`sta`), KLayout and Python 3 with NumPy. Synthesis, place and route, simulation and equivalence run on the team's own tools, whose commands, versions and log excerpts are in [tools/](tools/README.rst).

Layout
------

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tb/unit/`, `tb/models/` | Top-level bench, unit benches, SRAM simulation model |
| `model/`, `tests/cases/` | Reference model and the vectors it generates |
| `constraints/` | SDC by level and mode |
| `flow/irc_tile/`, `flow/biela_irc/` | Floorplan, pins, power grid, scan, clock tree and routing scripts by level |
| `scripts/` | Our own checks: placed design, floorplan and scan, latency and skew, cell mix, pin match, scan shift, flat timing, reset simulation, spare cells |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Run table, run records and sign-off excerpts |
| `doc/` | Specification |
| `tools/` | Tool commands, synthesis script, hooks and log excerpts |
| `eco/` | The base digests of the release (`eco/base/`), which a metal-only change holds its rebuilt base to, and release 1.4.1's ECO (patch, `eco/scripts/`, `eco/flow/`), which runs at commit 68b9dbd |
| `tests/eco/` | The small case on which release 1.4.1's `make eco-selftest` runs the ECO stage's scripts |
