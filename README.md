Biela-IRC
=========

Biela-IRC is a 16x16 complex Gauss-Jordan weight solver for massive-MIMO uplink interference rejection. It takes a beam-space covariance and four channel columns on two AXI4-Stream inputs, adds diagonal loading, inverts the matrix in place and returns 16x4 rejection weights with one SINR per layer, one matrix every 398 cycles at 850 MHz. Numbers are FP24 (sign, 8-bit exponent, 15-bit fraction), bit-exact against the reference model in `model/`. It is hardened on ASAP7 as 16 copies of one logic-only tile (`irc_tile`, one 4x4 block of the matrix and two complex multiply-subtract cells) under a top (`biela_irc`) that holds the sequencer, the reciprocal, the SINR lanes and a ping-pong covariance buffer of four 128x64 two-port SRAMs.

![The routed biela_irc: 16 tiles over the control strip, 368.5 x 436.3 um](doc/images/biela_irc.png)

The specification starts at [doc/index.rst](doc/index.rst): the interface, the specification with its arithmetic and floorplan, the tile array's protocol, the constraints, the floorplan, the design review and the integration notes.

Status
------

Release 1.0. The figures below come from the release run, a clean `make signoff` of commit d38d801 from an empty build folder (runs/release_signoff.rst), unless a row names another run. The commits after d38d801 change only the README, doc/, runs/ and one fault patch under tests/faults/.

| Level | Verdict of the release run |
| --- | --- |
| `irc_tile` | SIGNOFF PASS, 28 checks |
| `biela_irc` | SIGNOFF PASS, 30 checks |

Of the release run's 14 steps, only `flat-timing` failed. `signoff run --release` of the tile passed (29 checks, all five release faults caught) once one fault's patch was rebased in commit 908bfd5 (runs/release_signoff.rst). The top has items on the pending list, so its release run was not made.

The design is not signed off. The sign-off command passes both levels, but flat timing across the hierarchy, one of our own checks, misses its 10 ps agreement. It is listed below and in signoff/pending.

Closed in this release:
- Every elimination step takes at most 20 cycles (step 10 took 21): the scaled-row halves of ranks 1 to 3 now go out with columns 0 and 1 first, so every row returns in the order the next step reads it. 391.9 cycles an inversion. A step-time monitor (`make bench-step-time`) fails any step over 20 cycles, and failed step 10 on the earlier RTL.
- The weight output lost a row when `wgt_tready` was held four beats before the SINR beat, because its allocation did not count the SINR beat's entry. Found by the new `flags_overlap` run and fixed.
- The return bus's budget closes with 31 ps at SS and bounds the return registers' share in the tile's constraints (runs/irc_tile_return_bus.rst).
- Flat timing and the views now time ports from the same reference register, which took `scan_in` from 37.5 ps of difference to 0.7 ps, and compare every endpoint behind a tile pin too.
- The top's static IR drop at a 40 um bump array is under its 2% on both rails after the SRAMs got their own M5 and M7 grid (runs/biela_irc_ir.rst).
- The strip's clock was aimed 20 ps lower after the SRAM grid moved it to 602 ps, over the 595 ps limit (runs/block_latency.rst).
- Hand-off views with a manifest and a set check (`make views`), fault entries for our own scripts, a test plan with every mutant survivor named (doc/verification.rst), and sizes by unit (runs/size_by_unit.rst).

Open:
- Flat timing: on the return bus the tile's view differs from flat timing by up to 52.2 ps (hold) and 40.0 ps (setup) at SS, against the specification's 10 ps, because the view keeps the arc from the registered pass enable that level 3's tied `rt_in` blocks flat. Three designs of the enable were tried (runs/flat_timing.rst). Two broadcast-bus slacks differ by 10.2 ps.
- Since the release run, the SRAMs stand in pairs at the two ends of the strip, and the top's global routes end with no overflow, where the release run's ended 2 tracks over on 2 edges over the SRAMs' columns (runs/biela_irc_route.rst). No whole sign-off has run on that layout.
- Estimates: power and IR drop rest on the SRAM's typical-only view. The top's DRC samples 326 of its 1,628 windows. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.

Targets and results
-------------------

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| Clock 850 MHz (1.176 ns), setup with 35 ps uncertainty and 5% OCV, SS | tile +21.7 ps, top +60.0 ps | release run |
| Hold with 8 ps uncertainty, FF | tile +6.0 ps, top +9.9 ps | release run |
| One inversion every 448 cycles or fewer | 391.9 cycles (two cells); 478.9 at one cell, against 480 | bench workload; `make bench-one-cell` |
| Elimination step at most 20 cycles | 17 to 20 cycles | `make bench-step-time` |
| Tile about 26,000 cells, top about 18,000 of its own | tile 24,720, top 49,846; 445,165 in all (runs/size_by_unit.rst gives every unit) | release run |
| Insertion delay at most 595 ps to every flop, SS | 523.5 to 566.7 ps | `make block-latency` |
| Tile's own latency 200 to 260 ps, skew 80 ps | 221.8 to 237.8 ps, 16.1 ps | `make check-tile` |
| Skew across the block at most 100 ps | 43.2 ps (SS) | `make block-latency` |
| Tile square at 58% utilization, signals M1 to M5 | 83.16 um square, 57.9% at the floorplan, 63.8% routed | release run, `make check-tile` |
| Top signals to M7, M8 and M9 for power, channels at most 10 um | 6.70 to 9.72 um | `make check-floorplan-top` |
| Static IR drop at most 3% per rail (tile 1%, top 2%) | tile 0.41%; top 1.93% (VDD) and 1.82% (VSS) at a 40 um bump array | release run |
| SLVT at most 35% of cells | tile 12.9%, top 7.8% | `make check-tile`, `make check-top` |
| Port budgets (cov_ 470, chan_ 530, wgt_ 590, reg_ 2250 ps) | met, port skew 7.6 ps | release run |
| Top-level timing on the tile's views within 10 ps of flat | missed: up to 52.2 ps on the return bus | `make flat-timing` |
| Abstract's pins match | 599 pins, 296 north-south pairs | `make views` |
| Scan shift through every chain | tile: 4 chains of 892 or 893 flops; top: 16 chains of 4,183 to 4,188 flops and one of 74, all pass | `make scan-sim-tile`, `make scan-sim-top` |
| Power (sustained workload, TT) | tile 10.3 mW, block 214.8 mW (estimate, SRAM typical view) | release run |
| Mutants and coverage | top 27 of 30 and 20 of 20, tile 29 of 30 and 19 of 20; coverage 99.0% of lines at the top | release run |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the arithmetic and peripheral unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the top-level bench with the step-time monitor and the flags_overlap run (`make bench-step-time`), the tile's flow through global placement with the placed-design, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off of both levels and the four-state reset simulation. The steps run in three lanes side by side and the last line is `N passed, M failed`. It took 15 minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command, the hand-off views and our own scripts at each level, the sign-off runs beside the builds and checks. It takes about an hour and a half and is not part of CI.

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
