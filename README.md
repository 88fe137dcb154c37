Biela-IRC
=========

Biela-IRC is a 16x16 complex Gauss-Jordan weight solver for massive-MIMO uplink interference rejection. It takes a beam-space covariance and four channel columns on two AXI4-Stream inputs, adds diagonal loading, inverts the matrix in place and returns 16x4 rejection weights with one SINR per layer, one matrix every 398 cycles at 850 MHz. Numbers are FP24 (sign, 8-bit exponent, 15-bit fraction), bit-exact against the reference model in `model/`. It is hardened on ASAP7 as 16 copies of one logic-only tile (`irc_tile`, one 4x4 block of the matrix and two complex multiply-subtract cells) under a top (`biela_irc`) that holds the sequencer, the reciprocal, the SINR lanes and a ping-pong covariance buffer of four 128x64 two-port SRAMs.

![The routed biela_irc: 16 tiles over the control strip, 368.5 x 436.3 um](doc/images/biela_irc.png)

The specification starts at [doc/index.rst](doc/index.rst): the interface, the specification with its arithmetic and floorplan, the tile array's protocol, the constraints, the floorplan, the design review and the integration notes.

Status
------

The RTL is frozen at commit 0378f33. The figures below come from the sign-off runs recorded in `runs/` (the tile's at commit 08931b4, the top's at commit 1a495d1, both on that RTL and the same tile GDS), unless a row names another run.

Done:
- Specification, reference model, RTL of both levels and the self-checking top-level bench (12 runs, bit-exact), with mutants (28 of 30, and 20 of 20 in control logic) and coverage (99.0% of lines, 99.2% of branches) at both levels.
- Synthesis with `MS_CELLS = 2` (the count nearest the planned 26,000 cells a tile), both levels placed and routed at 850 MHz, GDS of both levels, and the tile's LEF and Liberty views at SS, TT and FF.
- `irc_tile`: SIGNOFF PASS, 27 checks (runs/irc_tile_signoff.txt).
- `biela_irc`: SIGNOFF PASS, 30 checks, in its second whole run (runs/biela_irc_signoff_final.txt), on the configuration of commit 1a495d1, which fed the supplies along the M9 straps. The first whole run had failed only `structure` (reg_wdata bits 31:24, which no register reads, not yet listed) and `record` (runs/biela_irc_signoff.txt). The configuration has since fed the supplies at a 40 um bump array, where the VDD drop misses (below), so a run on the current configuration gives SIGNOFF OPEN.
- Our own scripts: scan shift simulation through every chain of both levels, four-state reset simulation, clock insertion and skew over the whole block, SLVT share and utilization, channels, pin match of the tile abstract, placed-design checks.

Open:
- Flat timing across the hierarchy misses the 10 ps agreement: the tile's Liberty view is up to 268 ps pessimistic on the return bus, because the top ties level 3's `rt_in` low, which the view cannot see, and port budgets counted from the mean clock arrival move scan_in's paths by up to 28 ps (runs/flat_timing.rst). Listed in signoff/pending.
- The RTL now takes at most 20 cycles a step and 391.9 cycles an inversion, after a change to the order of the scaled-row halves (Biela-IRC design review, finding 17). The signed-off tile predates that change, in which step 10 takes 21 cycles and an inversion 397.9, so the tile needs another run.
- The tile's return-bus budget adds up to 1 ps more than the cycle (finding 19).
- The top's VDD drop reaches 2.20% at the SRAMs' supply pins when the supply is fed at a 40 um bump array, against its 2% (runs/biela_irc_ir.rst). The SRAMs' own grid needs widening in the next top run. Listed in signoff/pending.
- The top's global routes end one track over capacity on one M6 edge (runs/biela_irc_route.rst); the detailed route is clean.
- The top's DRC covered 326 of its 1,628 windows, the sign-off command's sample for a die of this size. Power and IR drop rest on the SRAM's typical-only view and are estimates in that respect.
- The design is not signed off: both levels passed in runs of their own, but not in one clean `make signoff` run, which has not been made, and the bump-fed IR drop and flat timing are open.

Targets and results
-------------------

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| Clock 850 MHz (1.176 ns), setup with 35 ps uncertainty and 5% OCV, SS | tile +28.9 ps, top +41.7 ps | tile and top sign-off |
| Hold with 8 ps uncertainty, FF | tile +8.4 ps, top +10.1 ps | tile and top sign-off |
| One inversion every 448 cycles or fewer | 397.9 cycles (two cells); 478.9 at one cell, against 480 | bench workload; `make bench-one-cell` |
| Pivot-step loop at most 20 cycles | 18 cycles as built | Biela-IRC tile array |
| Tile about 26,000 cells, top about 18,000 of its own | tile 24,719 (28,264 routed), top 51,061; 446,383 in all | synthesis in sign-off |
| Insertion delay at most 595 ps to every flop, SS | 521.3 to 587.6 ps | `make block-latency` |
| Tile's own latency 200 to 260 ps, skew 80 ps | 220.4 to 243.7 ps, 23.3 ps | `make check-tile` |
| Skew across the block at most 100 ps | 66.3 ps (SS) | `make block-latency` |
| Tile square at 58% utilization, signals M1 to M5 | 83.16 um square, 57.9% at the floorplan, 63.5% routed | floorplan and tile sign-off |
| Top signals to M7, M8 and M9 for power, channels at most 10 um | 6.70 and 9.72 um | `make check-floorplan-top` |
| Static IR drop at most 3% per rail (tile 1%, top 2%) | tile 0.42%; top 1.42% fed along its M9 straps, and 2.20% (VDD, missed) and 1.98% (VSS) fed at a 40 um bump array, with the tiles' own power | tile and top sign-off; runs/biela_irc_ir.rst |
| SLVT at most 35% of cells | tile 12.2%, top 9.2% | `make check-tile`, `make check-top` |
| Port budgets (cov_ 470, chan_ 530, wgt_ 590, reg_ 2250 ps) | met, port skew 11.3 ps | top sign-off |
| Top-level timing on the tile's views within 10 ps of flat | missed: up to 268 ps on the return bus, 28 ps on scan_in | `make flat-timing` |
| Abstract's pins match | 599 pins, 296 north-south pairs | `scripts/pin_match.py` |
| Scan shift through every chain | tile: 4 chains of 889 flops; top: 16 chains of 4171 or 4172 flops and one of 74, all pass | `make scan-sim-tile`, `make scan-sim-top` |
| Power (sustained workload, TT) | tile 10.1 mW, block 211.6 mW | tile and top sign-off |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the arithmetic and peripheral unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the top-level bench with the step-time monitor and the flags_overlap run (`make bench-step-time`, which fails at step 10 on the current RTL), the tile's flow through global placement with the placed-design, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off of both levels and the four-state reset simulation, and ends with a line `N passed, M failed`. It takes about 25 minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command and our own scripts at each level. It takes over an hour and is not part of CI.

| Target | What it builds |
| --- | --- |
| `synth-tile`, `place-tile`, `route-tile`, `gds-tile`, `views-tile` | The tile through synthesis, placement, routing, GDS, and its LEF and Liberty views at SS, TT and FF |
| `synth-top`, `place-top`, `cts-top`, `route-top`, `gds-top` | The top on the tile's views |
| `check-tile`, `check-floorplan`, `check-floorplan-top`, `check-placed-tile` | Latency, skew, SLVT share and utilization, floorplan and scan targets, placed-design checks |
| `scan-sim-tile`, `scan-sim-top` | Scan shift simulation through every chain |
| `flat-timing` | The top timed flat with the routed tiles against the top on the tile's views |
| `views` | The hand-off set of both levels in `build/views/`, checked as a set, with its manifest |
| `equiv-tile` | Equivalence of the placed tile netlist with the RTL |
| `size-report` | Synthesized cells of every unit of both levels, with the hierarchy kept, flat and with free registers (`build/size/`) |

The build folder `build/` is made by the first target that needs it; a link to a cache folder serves as well.

Tools
-----

The project needs the installed sign-off command `signoff`, which judges every level (configurations in `signoff/`, the specification's limits in `signoff/*.limits.toml`), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD, KLayout and Python 3 with NumPy. Synthesis, place and route, simulation and equivalence run on the team's own tools, whose commands, versions and log excerpts are in [tools/](tools/README.rst).

Layout
------

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tb/unit/`, `tb/models/` | Top-level bench, unit benches, SRAM simulation model |
| `model/`, `tests/cases/` | Reference model and the vectors it generates |
| `constraints/` | SDC by level and mode |
| `flow/irc_tile/`, `flow/biela_irc/` | Floorplan, pins, power grid, scan, clock tree and routing scripts by level |
| `scripts/` | Our own checks: placed design, floorplan and scan, latency and skew, cell mix, pin match, scan shift, flat timing, reset simulation |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Run table, run records and sign-off excerpts |
| `doc/` | Specification |
| `tools/` | Tool commands, synthesis script, hooks and log excerpts |
