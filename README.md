Biela-IRC
=========

Biela-IRC is a 16x16 complex Gauss-Jordan weight solver for massive-MIMO uplink interference rejection. It takes a beam-space covariance and four channel columns on two AXI4-Stream inputs, adds diagonal loading, inverts the matrix in place and returns 16x4 rejection weights with one SINR per layer, one matrix every 398 cycles at 850 MHz. Numbers are FP24 (sign, 8-bit exponent, 15-bit fraction), bit-exact against the reference model in `model/`. It is hardened on ASAP7 as 16 copies of one logic-only tile (`irc_tile`, one 4x4 block of the matrix and two complex multiply-subtract cells) under a top (`biela_irc`) that holds the sequencer, the reciprocal, the SINR lanes and a ping-pong covariance buffer of four 128x64 two-port SRAMs.

![The routed biela_irc: 16 tiles over the control strip, 368.5 x 434.2 um](doc/images/biela_irc.png)

The specification starts at [doc/index.rst](doc/index.rst): the interface, the specification with its arithmetic and floorplan, the tile array's protocol, the constraints, the floorplan, the design review and the integration notes.

Status
------

Release 1.3. The figures below come from its release run, a clean `make signoff SIGNOFF_FLAGS=--release` of commit aed09ca from an empty build folder (runs/release_signoff.rst), unless a row names another run.

| Level | Verdict of the release run (`signoff run --release`) |
| --- | --- |
| `irc_tile` | SIGNOFF PASS, 29 checks, 5 of 5 release faults caught, record within 2%, lock passed |
| `biela_irc` | SIGNOFF PASS, 31 checks, 3 of 3 release faults caught, record within 2%, lock passed |

All 14 steps of the release run passed, in 109 min 25 s: both sign-off runs, the hand-off views and every script of our own, flat timing included. signoff/pending is empty, and the design is signed off. The first start, on dfe053a, passed both sign-off runs and failed flat timing in shift mode: there `scan_en` holds the tiles' clock gates open by their test enable, the timer passes no clock edge through such a gate, and the flat session left untimed the 28 scan paths into tile chains that start on a gated register. Both flat sessions now time shift mode with `scan_en` free, which is the only change of aed09ca. The commits after aed09ca change only the README, doc/, runs/, the pending list, and the bench's return-bus monitor with the script that builds it (`tb/irc_return_monitor.sv`, `scripts/bench_cells.sh`), which only `make bench-step-time` in CI runs.

Closed in this release:
- Area recovery. The pivot unit's scaling lanes are two real products with one rounding each, and the diagonal loader is an FP24 adder, where both were a multiply-subtract cell with constant operands. The tile's two cells share one set of valid and destination bits, and the cell keeps its exponent bases in ten bits. The top fell from 51,200 to 40,741 synthesized cells and the tile from 24,951 to 24,866. The free-register run now drops only three constant registers of the reciprocal, where it found 8,172 cells before (runs/size_by_unit.rst). Every rewritten unit was checked against release 1.2's RTL by the equivalence checker: the tile, the stream writer and the skid register were proved, and the pivot unit and the whole loader got no answer and rest on side-by-side simulation and the benches (runs/rtl_equivalence.rst).
- Hold repair sized to its need. Both levels repair hold to 8 ps, derived from the measured loss between the flow's repair and sign-off plus flat timing's hold difference (doc/constraints.rst, section Hold repair margin), in place of 16 and 15 ps. The stream skid register's data registers now load whenever they are free, so `tvalid` no longer drives every data bit's enable behind the hold buffers of the data. The tile's hold cells fell from 1,808 to 855, the top's setup slack rose from +47.3 to +97.0 ps, and hold at FF is +8.0 and +7.0 ps with the 8 ps uncertainty in (runs/hold_repair.rst).
- Power and IR drop at the specification's corner. Both configurations name SS for the power and IR checks, so sign-off judges the drop at SS against the tile's 1% and the top's 2%. `make power-corners` gives TT and FF beside it (runs/power_corners.rst).
- The strip's rows follow the smaller netlist and now stand at the 14 um minimum above the SRAMs. The die is 368.50 x 434.16 um, 0.5% smaller. The tile keeps its 83.16 um outline (runs/outline.rst).
- Mutant survivors. A monitor of the return bus's rule at every tile kills the result pipelines' reset mutant (32 and 91 of release 1.2), and the adder's unit bench kills the new adder's surviving mutant at every loop place with a four-bit constant, which the sign-off command names. Both run in `make ci`, because the sign-off mutant check runs only the top-level bench (runs/mutant_survivors_1_2.rst).

Known limits:
- The pivot unit's and the whole loader's equivalence with release 1.2 got no answer from the checker. 97 points of the lanes' result registers and the loader's idle data registers rest on 200,000 cycles of side-by-side simulation, the unit benches and the top-level bench.
- Two mutant survivors have no test: the register port's request synchronizer without reset (the interface lets an abandoned write take effect or not, and the mutant only moves that window) and the inverted clock of element 9 (never read in the cycle of its write), as doc/verification.rst argues. The top's RTL check leaves 246 of 33,381 compare points to 20,000 random cycles, all registers of significand products: 104 in the scaling lanes, 104 in the SINR lanes and 38 in the reciprocal (release 1.2's 245 were split the same way).
- The top's worst setup path is now one cycle of arithmetic in a SINR lane, at +97.0 ps.
- Power and IR drop rest on the SRAM's typical-only view, so they are estimates. The top's DRC samples a part of its windows. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only.
- `signoff run --release` refuses `--only`, so the fault entries were read by hand before the release run of 1.2 and were not changed since.

Targets and results
-------------------

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| Clock 850 MHz (1.176 ns), setup with 35 ps uncertainty and 5% OCV, SS | tile +24.4 ps, top +97.0 ps | release run |
| Hold with 8 ps uncertainty, FF | tile +8.0 ps, top +7.0 ps | release run |
| One inversion every 448 cycles or fewer | 397.9 cycles (two cells); 478.9 at one cell, against 480 | bench workload; `make bench-one-cell` |
| Elimination step at most 20 cycles | 17 to 20 cycles | `make bench-step-time` |
| Tile about 26,000 cells, top about 18,000 of its own | tile 24,866, top 40,741 (runs/size_by_unit.rst gives every unit) | release run |
| Insertion delay at most 595 ps to every flop, SS | 524.2 to 555.0 ps | `make block-latency` |
| Tile's own latency 200 to 260 ps, skew 80 ps | 225.6 to 245.9 ps, 20.3 ps | `make check-tile` |
| Skew across the block at most 100 ps | 30.8 ps (SS) | `make block-latency` |
| Tile square at 58% utilization, signals M1 to M5 | 83.16 um square, 58.5% at the floorplan, 64.1% routed | release run, `make check-tile` |
| Top signals to M7, M8 and M9 for power, channels at most 10 um | 6.70 to 9.72 um | `make check-floorplan-top` |
| Static IR drop at most 3% per rail (tile 1%, top 2%), SS | tile 0.38%; top 1.82% (VDD) and 1.45% (VSS) at a 40 um bump array | release run |
| SLVT at most 35% of cells | tile 11.5%, top 11.3% | `make check-tile`, `make check-top` |
| Port budgets (cov_ 470, chan_ 530, wgt_ 590, reg_ 2250 ps) | met | release run |
| Top-level timing on the tile's views within 10 ps of flat | 3.02 ps at most, in OpenSTA, both modes and every corner | `make flat-timing` |
| Abstract's pins match | 599 pins, 296 north-south pairs | `make views` |
| Scan shift through every chain | tile: 4 chains of 932 flops; top: 16 chains of 4,300 or 4,301 flops and one of 74, all pass | `make scan-sim-tile`, `make scan-sim-top` |
| Power (sustained workload), SS | tile 8.74 mW, block 184.8 mW; at TT 10.27 and 212.8 mW, at FF 13.39 and 268.3 mW (estimates, SRAM typical view) | release run; `make power-corners` |
| Mutants and coverage | top 28 of 30 and 20 of 20, coverage 99.1% of lines and 99.2% of branches; tile 29 of 30 and 19 of 20, 97.8% and 100% | release run |

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the arithmetic and peripheral unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the top-level bench with the step-time and return-bus monitors and the flags_overlap run (`make bench-step-time`), the tile's flow through global placement with the placed-design, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off of both levels and the four-state reset simulation. The steps run in three lanes side by side and the last line is `N passed, M failed`. It took 12 minutes on 15 cores on the commit after the release run.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off command, the hand-off views and our own scripts at each level, the sign-off runs beside the builds and checks. It took 109 min 25 s in the release run of 1.3 and is not part of CI. `make power-corners` then runs both levels' power and IR checks at TT and FF on the same layouts, and `make equiv-rtl` proves the units that release 1.3 rewrote against release 1.2's RTL and the reciprocal against release 1.3's.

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
