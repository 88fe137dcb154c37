Biela-IRC
=========

Biela-IRC is a 16x16 complex Gauss-Jordan weight solver for massive-MIMO uplink interference rejection. It takes a beam-space covariance and four channel columns on two AXI4-Stream inputs, adds diagonal loading, inverts the matrix in place and returns 16x4 rejection weights with one SINR per layer, one matrix every 398 cycles at 850 MHz. Numbers are FP24 (sign, 8-bit exponent, 15-bit fraction), bit-exact against the reference model in `model/`. It is hardened on ASAP7 as 16 copies of one logic-only tile (`irc_tile`, one 4x4 block of the matrix and two complex multiply-subtract cells) under a top (`biela_irc`) that holds the sequencer, the reciprocal, the SINR lanes and a ping-pong covariance buffer of four 128x64 two-port SRAMs.

![The routed biela_irc: 16 tiles over the control strip, 368.5 x 434.2 um](doc/images/biela_irc.png)

The specification starts at [doc/index.rst](doc/index.rst): the interface, the specification with its arithmetic and floorplan, the tile array's protocol, the constraints, the floorplan, the design review and the integration notes.

Status
------

Release 1.4 is the signed-off release. The figures below come from its release run, a clean `make signoff SIGNOFF_FLAGS=--release` of commit 60ef910 from an empty build folder (runs/release_signoff.rst), unless a row names another run. Release 1.4.1 (STATUS bit 7 as a metal-only ECO, below) is built and its release run was made on f71cde8, but it is not signed off: its ECO configuration failed one check, `record`.

| Level | Verdict of the release run (`signoff run --release`) |
| --- | --- |
| `irc_tile` | SIGNOFF PASS, 29 checks, 6 of 6 release faults caught, record within 2%, lock passed |
| `biela_irc` | SIGNOFF PASS, 31 checks, 4 of 4 release faults caught, record within 2%, lock passed |

All 17 steps of release 1.4's release run passed, in 115 min 55 s: both sign-off runs, the hand-off views and every script of our own, flat timing, the spare checks and the base digests included, and release 1.4 is signed off (tag v1.4; its commits after 60ef910 change only the README, doc/, runs/ and eco/base/). signoff/pending is empty. The figures of release 1.4.1 below come from its release run of f71cde8; the commits after f71cde8 change only runs/signoff.csv (the ECO's corrected power), the README, doc/ and runs/.

Closed in this release:
- Spare cells in the base layers of both levels, so that a later change can be made in metal alone. The tile has nine clusters of 27 cells (243, 0.98% of its cells) on a 3 x 3 grid, and the top 18 clusters of 19 cells over the strip, 38 cells beside the register file and 19 on `clk_reg` beside the register port's front end (399, 0.97%). Every row lies within 25 um of a cluster. The spares are made before the chains are stitched, tied to a tie-low cell in each cluster, kept from repair, and fixed once legalized, and the spare flops are links of the chains and sinks of their clock's ungated branch. `make check-spares-tile` and `make check-spares-top` hold the layouts to the plan, and each configuration's release fault deletes one spare, which that check catches (doc/floorplan.rst, section Spare cells; runs/spare_cells.rst).
- The top's setup margin. With the spares the top's setup first fell to +67.6 ps at sign-off, because paths that met the clock were left as the placement made them. The top now repairs setup to 110 ps after placement and after the clock tree (doc/constraints.rst, section Setup repair margin) and signs off at +128.5 ps, where release 1.3 gave +97.0 ps. The tile's setup is +20.8 ps, 3.6 ps below release 1.3's, on the same return-bus paths.
- The reciprocal's three constant registers are gone, and the unit is proved equal to release 1.3's by the equivalence checker (runs/rtl_equivalence.rst). The top's free-register run now drops no register (runs/size_by_unit.rst).
- A digest of each level's base layers (`eco/base/`, written by `make base-digest` in the release run): every instance with its cell, place and orientation, fill and taps included, and a hash of each GDS layer without time stamps. `make check-base-digest` holds a rebuilt base to it (runs/base_digest.rst). From this release on, `rtl/`, the model, the benches and the flow scripts are the frozen design of a metal-only change that follows, which brings its own change as a patch in `eco/`.
- The sign-off excerpts in runs/ are taken from the release run that this README cites, with its command line and commit, by `scripts/signoff_excerpt.py`.

Open, release 1.4.1 (STATUS bit 7, channel framing, as a metal-only ECO on release 1.4):
- Made: the RTL change as the patch `eco/status_channel_framing.patch`, applied by `make eco-src` to a copy in `build/eco/src`, with its unit and top-level testbenches, which fail on release 1.4's RTL and pass on the copy (`make eco-bench`, `make eco-bench-unpatched`); the locked top-level bench passes on the copy; mutants of the register file against the unit bench catch every mutant of the new bit (runs/eco_status_bit7.rst). The interface page gives bit 7 as of release 1.4.1.
- Made: the ECO stage on release 1.4's routed top (`make eco-stage`, runs/eco_layout.rst, picture below). It holds the rebuilt base to the v1.4 digests, synthesizes the patched copy, finds the two points that differ (the new register and bit 7 of the read data), builds them from seven spares (`spare_file_dff_3` on `clk` beside the register file, and an AO22, two NOR2s, an AND2, a NAND2 and an OR2), routes the 17 changed nets alone on M2 and M3 with every other net held as fixed wiring, and writes the ECO variant's database, DEF, netlist, SDC, SPEF and GDS. No cell is added, removed, moved or resized. The masks that change are M1 (via pads only), V1, M2, V2 and M3; V3 and everything above, M8 and M9 among them, are release 1.4's. The tile is unchanged. `make eco-selftest` tests the stage's scripts on a small case in CI.
- Made: the ECO's sign-off configuration `signoff/biela_irc_eco.toml` with the same limits, the ECO's layout, the patched netlist as `files.synth`, a `[frozen]` table against the rebuilt base (base layers, placement, clock tree, ports, pins, pin order, outline; layers V3 to Pad), goals of no cell added, removed, moved or resized, and a release fault that moves a spare in the stage. Own checks of the ECO's layout: scan shift with release 1.4's chain lengths, block latency, flat timing, the feed points, and the router's violations clear of every new wire. All of these are steps of `make signoff`, design review rows 34 to 38 cover the ways such an ECO goes wrong, and the release notes, the integration notes and the interface page describe release 1.4.1.
- Release run of 1.4.1: `make signoff SIGNOFF_FLAGS=--release` on a clean clone of f71cde8 with `build/` linked to an empty folder ended with 24 of 25 steps passed after 160 min 17 s (runs/release_signoff.rst, section Release 1.4.1). `irc_tile`: SIGNOFF PASS, 29 checks, 6 of 6 release faults, record 16 of 16. `biela_irc` (the rebuilt base): SIGNOFF PASS, 31 checks, 4 of 4 release faults, record 16 of 16, with release 1.4's figures. `biela_irc_eco`: SIGNOFF FAIL, 31 checks passed, among them `frozen` (21 items), `equiv`, `rtl`, `drc`, `lvs`, `levels`, the goals of no cell added, removed, moved or resized, and the release fault (a spare moved by one site, caught by `frozen`); `record` failed on power, 186.99 mW against the 44.50 mW recorded in f71cde8 (runs/biela_irc_eco_signoff.txt). That row came from a build whose tile report was of an earlier copy of the tile's GDS, so its power check counted 28.9 mW for the macros. f243e7e records 186.99 mW from a consistent build; the release run must be made again on it before v1.4.1 is tagged. On the release run's own build, the ECO's configuration run alone with `--release` from the clone checked out at f0b94be (the corrected row the only change that sign-off reads) gave SIGNOFF PASS, 32 checks, the release fault caught and the record 16 of 16; that is not the clean run of one commit that the release needs. Every script of our own passed on the ECO: the stage with its digest check, scan shift with release 1.4's chain lengths, block latency (521.2 to 548.7 ps at SS, skew 27.5 ps, as in 1.4), flat timing within 4.18 ps, the feed points and both benches on both RTLs. ECO figures against release 1.4: setup +127.8 against +128.5 ps at SS (a move of the port reference), hold +8.4 ps at FF for both, power 187.0 mW and IR drop 1.82% (VDD) and 1.45% (VSS) at SS for both (estimates, SRAM typical view), new paths at least +663.4 ps setup and +37.3 ps hold. The RTL check leaves 245 of 33,402 points to random cycles, all behind significand products; the register file is proved.
- The figures in runs/signoff.csv for the ECO were recorded with `--record` in runs of their own on layouts byte for byte those of the release run, since the sign-off command refuses `--record` with `--release`.

![The ECO's region of the top: the seven spares taken (yellow), cross_rdata[7] (green), new wires on M2 (blue) and M3 (red), wires taken away (black)](doc/images/eco_status_bit7.png)

Known limits:
- The pivot unit's and the whole loader's equivalence with release 1.2 got no answer from the checker. 97 points of the lanes' result registers and the loader's idle data registers rest on 200,000 cycles of side-by-side simulation, the unit benches and the top-level bench.
- Two mutant survivors have no test: the register port's request synchronizer without reset (the interface lets an abandoned write take effect or not, and the mutant only moves that window) and the inverted clock of element 9 (never read in the cycle of its write), as doc/verification.rst argues. The top's RTL check leaves 246 of 33,399 compare points to 20,000 random cycles, all registers behind significand products: 104 in the scaling lanes, 104 in the SINR lanes and 38 in the reciprocal, as in release 1.3.
- The tile's repair used more SLVT cells around the fixed spare clusters (16.3% of its cells against 11.5%), which took its leakage at SS from 0.362 to 0.432 mW.
- In the top's GDS, 239 of the cells that it shares with the tile's GDS hold every shape twice, once from each merged file. The copies are exact, so no mask changes, and the digest holds the cells as they are.
- Power and IR drop rest on the SRAM's typical-only view, so they are estimates. The top's DRC samples a part of its windows. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.
- `signoff run --release` refuses `--only`, so the two new release faults (a spare deleted at each level) were run by hand on copies of the layouts before the release run. The other fault entries are those of release 1.2.

Targets and results
-------------------

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| Clock 850 MHz (1.176 ns), setup with 35 ps uncertainty and 5% OCV, SS | tile +20.8 ps, top +128.5 ps | release run |
| Hold with 8 ps uncertainty, FF | tile +6.1 ps, top +8.4 ps | release run |
| One inversion every 448 cycles or fewer | 397.9 cycles (two cells); 478.9 at one cell, against 480 | bench workload; `make bench-one-cell` |
| Elimination step at most 20 cycles | 17 to 20 cycles | `make bench-step-time` |
| Tile about 26,000 cells, top about 18,000 of its own | tile 24,866, top 40,936 (runs/size_by_unit.rst gives every unit), with 243 and 399 spare cells beside them | release run |
| Insertion delay at most 595 ps to every flop, SS | 521.2 to 548.7 ps, spare flops included | `make block-latency` |
| Tile's own latency 200 to 260 ps, skew 80 ps | 222.8 to 247.4 ps, 24.6 ps | `make check-tile` |
| Skew across the block at most 100 ps | 27.5 ps (SS) | `make block-latency` |
| Tile square at 58% utilization, signals M1 to M5 | 83.16 um square, 58.5% at the floorplan (58.9% with the spares), 64.3% routed (63.9% without them) | release run, `make check-tile` |
| Top signals to M7, M8 and M9 for power, channels at most 10 um | 6.70 to 9.72 um | `make check-floorplan-top` |
| Static IR drop at most 3% per rail (tile 1%, top 2%), SS | tile 0.31%; top 1.82% (VDD) and 1.45% (VSS) at a 40 um bump array | release run |
| SLVT at most 35% of cells | tile 16.3%, top 10.1% | `make check-tile`, `make check-top` |
| Port budgets (cov_ 470, chan_ 530, wgt_ 590, reg_ 2250 ps) | met | release run |
| Top-level timing on the tile's views within 10 ps of flat | 4.18 ps at most, in OpenSTA, both modes and every corner | `make flat-timing` |
| Abstract's pins match | 599 pins, 296 north-south pairs | `make views` |
| Scan shift through every chain | tile: 4 chains of 936 or 937 flops; top: 16 chains of 4,319 to 4,324 flops and one of 76, all pass | `make scan-sim-tile`, `make scan-sim-top` |
| Power (sustained workload), SS | tile 8.91 mW, block 187.0 mW; at TT 10.33 and 213.2 mW, at FF 13.45 and 268.6 mW (estimates, SRAM typical view) | release run; `make power-corners` |
| Mutants and coverage | top 28 of 30 and 20 of 20, coverage 99.1% of lines and 99.2% of branches; tile 29 of 30 and 19 of 20, 97.8% and 100% | release run |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the arithmetic and peripheral unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the top-level bench with the step-time and return-bus monitors and the flags_overlap run (`make bench-step-time`), the tile's flow through global placement with the placed-design, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off of both levels, the four-state reset simulation, and release 1.4.1's testbenches and register-file mutants on the patched copy (`make ci-eco`). The steps run in three lanes side by side and the last line is `N passed, M failed`. It runs `make eco-selftest` first in the ECO step. On commit f243e7e `.ci/run` on a clean clone passed all 13 steps in 1212 s, run niced beside a release run with its lanes at 2, 1 and 1 threads (`CI_TOP_THREADS=2 CI_TILE_THREADS=1 CI_LAYOUT_THREADS=1`); alone on 15 cores it took 515 s on 9571594.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command, the hand-off views and our own scripts at each level, the sign-off runs beside the builds and checks. It took 115 min 55 s in the release run of 1.4 and is not part of CI. `make power-corners` then runs both levels' power and IR checks at TT and FF on the same layouts, and `make equiv-rtl` proves the units that release 1.3 rewrote against release 1.2's RTL and the reciprocal against release 1.3's.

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
| `signoff` | Both levels from synthesis to GDS, their sign-off runs, the views and our own checks, with a count of steps passed and failed |
| `size-report` | Synthesized cells of every unit of both levels, with the hierarchy kept, flat and with free registers (`build/size/`) |
| `power-corners` | Power and IR drop of both levels at TT and FF on the routed layouts, beside sign-off's SS, with a table of the three corners |
| `check-spares-tile`, `check-spares-top`, `test-spares` | Each level's spare cells held to its plan in `flow/<level>/spares.txt` (cells, ties, scan chains, clock, placement and reach) in `build/spares/`, and the check itself on test layouts made from routed DEFs without spares |
| `equiv-rtl`, `equiv-rtl-sim` | Equivalence of the units that release 1.3 rewrote with release 1.2's RTL and of the reciprocal with release 1.3's, and the pivot unit of both releases side by side in simulation |
| `base-digest`, `check-base-digest`, `base-digest-faults` | Digests of both levels' base layers from the routed builds (`build/digest/`), the builds held to the release's digests in `eco/base/`, and the check run on planted faults (runs/base_digest.rst) |
| `eco-src`, `eco-bench`, `eco-bench-unpatched`, `eco-mutants`, `eco-signoff` | Release 1.4.1's patch applied to a copy in `build/eco/src`, its testbenches on the copy and on release 1.4's RTL, mutants of the register file, and the ECO's sign-off checks on the copy |
| `eco-stage` (`eco-check-base`, `eco-synth`, `eco-logic`, `eco-route`, `eco-layout`) | Release 1.4.1's ECO on the rebuilt release 1.4 top: the digest check, the patched copy's synthesis, the change list on the spares, the changed nets routed alone, and the ECO variant in `results/asap7/biela_irc/eco` |
| `eco-scan-sim`, `eco-latency`, `eco-flat-timing`, `check-eco-power`, `eco-paths` | The ECO's own checks: scan shift with release 1.4's chain lengths, block latency, flat timing, the feed points, and the timing of the new paths against release 1.4 |
| `eco-selftest`, `eco-picture`, `eco-plant-move`, `eco-views` | The stage's scripts on the small case in `tests/eco/`, the picture of the ECO's region, the release fault's planted move, and the hand-off set with the ECO's top |

The build folder `build/` is made by the first target that needs it; a link to a cache folder serves as well.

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
| `eco/` | The base digests of release 1.4 (`eco/base/`), which a metal-only change holds its rebuilt base to, release 1.4.1's patch of the frozen sources, and the ECO stage's scripts (`eco/scripts/`: the logic on the spares, the DEF steps, the picture; `eco/flow/`: the router's session, the database and the new paths' timing) |
| `tests/eco/` | The small case on which `make eco-selftest` runs the ECO stage's scripts |
