Biela-IRC releases
==================

Release 1.5
-----------

Release 1.5 is release 1.4 with two changes at the register port, in a new layout of the top. Its release commit is 842e9e1.

- STATUS busy (bit 0) now stays 1 for a matrix until its SINR beat is accepted. In release 1.4 a STATUS read performed in the one ``clk`` cycle between the SINR beat's write into the weight output's buffer and its offer on the stream returned busy 0, and with a lone matrix in flight it returned 0x00 before that matrix's flags and DONE_COUNT had moved. A driver that polls busy until idle and then reads the flags and DONE_COUNT now always sees the last matrix (Biela-IRC interface, section Registers).
- STATUS bit 7 (channel framing, sticky, W1C, reset 0) is set when a matrix's SINR beat is accepted and that matrix's channel packet was misframed, so that firmware can tell a channel framing error from a covariance one; bit 6 still reports either stream. A driver that reads STATUS through a mask of 0x7F sees no change, and one that clears the sticky bits by writing back what it read now clears bit 7 as well.

Every other register, port, budget, clock and pin is as in release 1.4, and so are the die, the floorplan, the power grid and the bump array. The tile is unchanged: ``irc_tile``'s RTL, layout, views and sign-off are release 1.4's, and its rebuilt GDS matches the v1.4 digest. The top was synthesized, placed, routed and signed off again, so every mask of the top differs from release 1.4's. The two changes are described in run records STATUS busy while a lone matrix drains and STATUS bit 7 as an ECO on release 1.4.

The release run of 1.5 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 842e9e1 with ``build/`` linked to an empty folder (run record Release sign-off run, section Release 1.5). It ended with all 19 steps passed after 126 min 47 s:

==============  ============  ==========================================================================
Configuration   Sign-off      Checks
==============  ============  ==========================================================================
irc_tile        SIGNOFF PASS  29 passed, 6 of 6 release faults caught, record 16 of 16
biela_irc       SIGNOFF PASS  31 passed, 4 of 4 release faults caught, record 16 of 16
==============  ============  ==========================================================================

Every script of our own passed: at the tile the latency, SLVT, spare and scan checks, and at the top the block latency, floorplan, spare, scan, flat timing, reset, views and base digest steps, the STATUS benches and the register file's mutants.

==================================================  ======================  ======================
Figure                                              Release 1.4             Release 1.5
==================================================  ======================  ======================
Setup slack at SS, top                              +128.5 ps               +131.6 ps
Hold slack at FF, top                               +8.4 ps                 +8.1 ps
Synthesized cells of the top                        40,936                  40,797
Block power at SS                                   187.0 mW                186.7 mW
Leakage of the top's own cells at SS                0.985 mW                0.967 mW
Static IR drop of the top, VDD and VSS, SS          1.82%, 1.45%            1.82%, 1.44%
Insertion delay at SS, every register               521.2 to 548.7 ps       520.1 to 561.2 ps
Skew across the block at SS                         27.5 ps                 41.1 ps
Flat timing against the views, largest difference   4.18 ps                 3.50 ps
SLVT share of the top's cells                       10.1%                   9.3%
Mutants caught, top                                 28 of 30, 20 of 20      28 of 30, 20 of 20
==================================================  ======================  ======================

Both columns come from release runs, release 1.4's of 60ef910 and release 1.5's of 842e9e1. Power and IR drop rest on the SRAM's typical-only view and are estimates.

Release 1.4.1 (bit 7 alone, as a metal-only ECO on release 1.4's base layers) was built and run but never signed off, and release 1.5 takes its place. Its patch, ECO scripts and configuration stay in the tree and run at commit 68b9dbd (run records The ECO of STATUS bit 7 in metal and Release sign-off run, section Release 1.4.1). The busy repair was not made in metal because that ECO stage, run with it as a second patch, left it out of its change list (run record STATUS busy while a lone matrix drains).

Release 1.4
-----------

Release 1.4 is the fifth hand-off of Biela-IRC to chip integration. It adds no function to release 1.3. It puts spare cells into the base layers of both levels, so that a later change can be made in metal alone, and it removes the reciprocal's three constant registers. Its release commit is 60ef910. The release run took 60ef910 from a clean checkout and an empty build folder through synthesis, layout, the sign-off command at both levels with ``--release``, the hand-off views and our own checks (run record Release sign-off run, section Release 1.4).

Changes since release 1.3
-------------------------

Both levels carry spare cells in clusters (Biela-IRC floorplan, section Spare cells). The tile has nine clusters of 27 cells on a 3 x 3 grid, 243 cells, and the top has 18 clusters of 19 cells over the strip's rows, one of 38 beside the register file and one of 19 on ``clk_reg`` beside the register port's front end, 399 cells. Each cluster holds two scan flops, two-input NAND, NOR, AND and OR gates, inverters, an AOI22, an OAI22, AO22s, an XOR, two buffer strengths and tie cells. Every spare input is on its cluster's tie-low net, the combinational spares are kept from repair, and the spare flops are links of the scan chains and sinks of their clock's ungated branch. Each level's own check holds the spares to the plan, and a release fault that deletes one spare must be caught by it (run record Spare cells in the base layers).

The top repairs setup to a margin of 110 ps after placement and after the clock tree, because paths that met the clock were otherwise left as the placement around the fixed clusters made them, and the top's setup fell from +97.0 to +67.6 ps in the first build with spares (Biela-IRC constraints, section Setup repair margin).

The reciprocal's stage registers no longer hold the seed's top bit and the significand's hidden one, which never change. The equivalence checker proved the new unit equal to release 1.3's (run record Equivalence of release 1.3's RTL with release 1.2, section Reciprocal against release 1.3).

A digest of each level's base layers is committed with the release in ``eco/base/``, written by ``make base-digest`` from the release run's layouts: every instance with its cell, place and orientation, fill and taps included, the pins and the die, and a hash of each GDS layer without the file's time stamps. A metal-only change rebuilds this release from its sources and holds the rebuilt base to the digest with ``make check-base-digest`` before it changes anything (run record Base digest of both levels). From this release on, ``rtl/``, the model, the benches and the flow scripts are the frozen design of any metal-only change that follows. Such a change leaves them as they are, so that make rebuilds this release's layouts, and carries its own change as a patch in ``eco/``.

==================================================  ======================  ======================
Figure                                              Release 1.3             Release 1.4
==================================================  ======================  ======================
Setup slack at SS, tile and top                     +24.4, +97.0 ps         +20.8, +128.5 ps
Hold slack at FF, tile and top                      +8.0, +7.0 ps           +6.1, +8.4 ps
Synthesized cells, tile and top                     24,866, 40,741          24,866, 40,936
Spare cells, tile and top                           none                    243, 399
Routed cells, tile and top                          28,349, 53,317          28,693, 53,828
Tile utilization, routed                            64.1%                   64.3%
Strip density, routed                               49.4%                   48.0%
Tile power and leakage, SS                          8.74, 0.362 mW          8.91, 0.432 mW
Block power, SS                                     184.8 mW                187.0 mW
Static IR drop of the tile, SS                      0.38%                   0.31%
Static IR drop of the top, VDD and VSS, SS          1.82%, 1.45%            1.82%, 1.45%
Insertion delay at SS, every register               524.2 to 555.0 ps       521.2 to 548.7 ps
==================================================  ======================  ======================

The release 1.3 figures are those of its release run, and the release 1.4 figures those of the release run of 60ef910.

Contents
--------

=======================  ===============================================================================================
Item                     Contents
=======================  ===============================================================================================
RTL                      Both levels, with ``MS_CELLS`` of 2, three-stage multiply-subtract cells, the open return
                         pass, real products in the scaling lanes and an adder in the diagonal loader
Testbench                The top-level bench (12 runs in the sign-off, ``flags_overlap`` and the step-time and return-bus
                         monitors beside it), unit benches, the reference model and its generated cases
Constraints              SDC of the tile and the top in the ``func`` and ``shift`` modes
Layout scripts           Floorplan, pins, power grid, scan, spare cells, clock tree and routing of both levels
Base digests             ``eco/base/irc_tile.digest.gz`` and ``eco/base/biela_irc.digest.gz``, written by
                         ``make base-digest`` from the release run's layouts
Views (``make views``)   Tile: GDS, LEF, Liberty at SS, TT and FF, routed netlist and SPEF. Top: GDS with the tile merged
                         in, netlist, SPEF and the SDC of each mode, with a manifest of sizes, checksums and sources
Sign-off                 The configurations of both levels, the specification's locked limits and an empty pending list
=======================  ===============================================================================================

The views are built by ``make views`` and are not committed. Their manifest names the commit and the database of every file.

Verdicts
--------

The verdicts are those of the release run.

==========  ============  ===============================  ===================================================
Level       Sign-off      Checks                           Own checks
==========  ============  ===============================  ===================================================
irc_tile    SIGNOFF PASS  29 passed, 6 of 6 faults caught  latency and skew, SLVT share and utilization, spare
                                                           cells, scan shift: pass
biela_irc   SIGNOFF PASS  31 passed, 4 of 4 faults caught  block latency, floorplan, bump map, spare cells, scan
                                                           shift, flat timing, reset, views and base digests: pass
==========  ============  ===============================  ===================================================

Sign-off figures
----------------

==========================  ======================  ==========================================
Figure                      irc_tile                biela_irc
==========================  ======================  ==========================================
Setup slack at SS           +20.8 ps                +128.5 ps
Hold slack at FF            +6.1 ps                 +8.4 ps
Synthesized cells           24,866 (3,728 flops)    40,936 of its own (9,237 flops)
Spare cells                 243 (18 flops)          399 (42 flops)
Power, workload at SS       8.91 mW                 187.0 mW
Leakage at SS               0.432 mW                0.985 mW of the top's own cells
Static IR drop at SS        0.31%                   1.82% (VDD) and 1.45% (VSS) at a 40 um bump array
Mutants caught              29 of 30, 19 of 20      28 of 30, 20 of 20
Line and branch coverage    97.8%, 100%             99.1%, 99.2%
==========================  ======================  ==========================================

The power and IR figures rest on the SRAM's typical-only view and are estimates.

Known limits
------------

==========================  ================================================================================================
Item                        Figure or limit
==========================  ================================================================================================
Estimates                   Power (187.0 mW at SS) and IR drop (1.82%) rest on the SRAM's typical-only view
Tile setup                  +20.8 ps at SS, 3.6 ps below release 1.3's, on the return bus into ``rt_out_data[64]``.
                            The tile's repair used more SLVT cells around the fixed clusters (16.3% against 11.5%)
Equivalence with 1.2        The pivot unit and the whole loader got no answer from the equivalence checker and rest on
                            simulation and the benches
Mutant survivors            The register request synchronizer's reset and element 9's inverted clock have no test
Checks made in part         The top's DRC samples a part of its windows, and LVS traces metal to the cells' pins only
==========================  ================================================================================================

Biela-IRC integration notes give the clocks, budgets, resets, scan and power that the chip must provide.

Release 1.3
-----------

Release 1.3 is the fourth hand-off of Biela-IRC to chip integration and the first change to a signed-off design. It adds no function to release 1.2. It removes the cells that served no function, sizes hold repair to its need and judges power and IR drop at the specification's corner, SS. Its design is that of commit dfe053a, and its release commit aed09ca adds only a fix of our flat timing check. The release run took aed09ca from a clean checkout and an empty build folder through synthesis, layout, the sign-off command at both levels with ``--release``, the hand-off views and our own checks (run record Release sign-off run, section Release 1.3). It gave SIGNOFF PASS at both levels with every release fault caught, and every step and script of our own passed, so release 1.3 is signed off. The first start, on dfe053a, had failed flat timing in shift mode on 28 scan paths that the flat session left untimed, which aed09ca fixes.


The pivot unit's two scaling lanes are two real FP24 products with one rounding each, in place of the tile's multiply-subtract cell with a = 0 and c = (-r, 0), and the diagonal loader is a three-stage FP24 adder in place of a real multiply-subtract part with c = -1. Both keep their latency, their valid and saturation outputs and every rounding, flush and saturation case. In the tile, the two cells share one set of valid and destination bits, and the multiply-subtract part keeps its exponent bases in ten bits. The top's own cells fell from 51,200 to 40,741 and the tile's from 24,951 to 24,866 (run record Synthesized size by unit, section Release 1.3). Each rewritten unit was checked against release 1.2's RTL by the equivalence checker. The tile, the stream writer and the skid register were proved, and the pivot unit and the whole loader got no answer and rest on simulation (run record Equivalence of release 1.3's RTL with release 1.2).

Both levels repair hold to 8 ps, in place of 16 ps at the top and 15 ps at the tile, a margin derived in Biela-IRC constraints, section Hold repair margin. The stream skid register's data registers load whenever they are free, so the late ``tvalid`` of each stream no longer decides the enable of every data bit. The top's setup slack at SS rose from +47.3 to +97.0 ps, and the tile's hold cells fell from 1,808 to 855 (run record Hold repair of release 1.3).

Power and IR drop are judged at SS at both levels, and ``make power-corners`` gives TT and FF beside it (run record Power and IR drop at SS, TT and FF).

The strip's rows follow the smaller netlist. The strip now stands at the 14 um row minimum above the SRAMs, 50.76 um high, and the die is 368.50 by 434.16 um. The tile keeps its 83.16 um outline (run record Outline of release 1.3).

A monitor of the return bus's rule at every tile, in ``make bench-step-time``, kills the result pipelines' reset mutant that survived release 1.2's mutant checks (run record Mutant survivors of release 1.2).

==================================================  ======================  ======================
Figure                                              Release 1.2             Release 1.3
==================================================  ======================  ======================
Setup slack at SS, tile and top                     +21.7, +47.3 ps         +24.4, +97.0 ps
Hold slack at FF, tile and top                      +10.2, +14.2 ps         +8.0, +7.0 ps
Synthesized cells, tile and top                     24,951, 51,200          24,866, 40,741
Hold cells, tile and top                            1,808, 2,960            855, 3,211
Die                                                 368.50 x 436.32 um      368.50 x 434.16 um
Block power, SS                                     190.8 mW (trial)        184.8 mW
Block power, TT                                     217.3 mW                212.8 mW
Static IR drop of the top, VDD and VSS, SS          1.84%, --- (trial)      1.82%, 1.45%
Static IR drop of the top, VDD and VSS, TT          1.54%, 1.36%            1.56%, 1.32%
Insertion delay at SS, every register               532.6 to 560.3 ps       524.2 to 555.0 ps
Largest difference, flat timing against the views   4.00 ps                 3.02 ps
==================================================  ======================  ======================

The release 1.2 figures are those of its release run unless marked as a trial, and the release 1.3 figures those of the release run of dfe053a, with TT from ``make power-corners`` on the same layouts.


Release 1.2
-----------

Release 1.2 is the third hand-off of Biela-IRC to chip integration. It adds no function to release 1.1, whose RTL it keeps, and makes that design a signed-off release. Its design is that of commit b8bac3a. The release run took b8bac3a from a clean checkout and an empty build folder through synthesis, layout, the sign-off command at both levels with ``--release``, the hand-off views and our own checks (run record Release sign-off run, section Release 1.2). It gave SIGNOFF PASS at both levels with every release fault caught, and every step and script of our own passed, so release 1.2 is signed off.

The release run of b8bac3a was the third start. The first (9d895c9) stopped on a scan check that did not know one of ASAP7's inverter cells, and the second (c05e582) failed the top's electrical check on a port that the flow had left without a buffer. Both are fixed, and both starts are recorded (run record Release sign-off run, section Earlier starts).

Changes since release 1.1:

The tile's edge input buffers stand beside their pins. The placer had left the ``bc_in`` and ``rt_in`` buffers 30 to 36 um inside the tile on average, and the abstract lumped that wire into up to 14.3 fF of pin capacitance, which the top saw as a load where flat timing sees it behind its resistance. The tile's placement hook now moves each such buffer into the rows beside its pin and keeps it there, and the pin capacitance at SS is at most 1.29 fF (run record The tile's edge input buffers).

The flow's timer no longer takes the inputs of a gate that carry one signal as switching together, a default of the router's timer that added up to 105.6 ps to a path at SS that sign-off's timer never sees. Repair now works on the paths that sign-off times, and the tile's views are timed the same way (tools page, section Which timer).

Flat timing runs in OpenSTA, both the model session and the flat one, in every mode and at every corner (run record Flat timing against the tile's views).

A review of the SRAM pairs found that the IR check of release 1.1 had been fed from two bump columns that overlap, so its 1.50% rested on bumps no array can give (Biela-IRC design review, section Review of the SRAM pairs). The feed is now generated from a 40 um array from x = 7.68 um (VDD) and 25.08 um (VSS) and checked against the straps. The east SRAM pair stands with its channel on the last VDD column inside the array, and the rows east of it hold no logic (Biela-IRC floorplan, section Control strip).

The top buffers every signal port that the flow left bare and keeps the port buffers through repair, and its hold repair margin is 16 ps, up from 10 ps.

==================================================  ======================  ======================
Figure                                              Release 1.1             Release 1.2
==================================================  ======================  ======================
Setup slack at SS, tile and top                     +19.4, +53.2 ps         +21.7, +47.3 ps
Hold slack at FF, tile and top                      +6.1, +10.0 ps          +10.2, +14.2 ps
Largest difference, flat timing against the views   8.0 ps (router's        4.00 ps (OpenSTA)
                                                    timer)
``bc_in_data`` pin capacitance, SS view             up to 14.31 fF          up to 1.29 fF
Static IR drop of the top at TT, VDD and VSS        1.50%, 1.19% (on        1.54%, 1.36%
                                                    overlapping bumps)
Block power at TT                                   215.8 mW                217.3 mW
Insertion delay at SS, every register               536.6 to 564.9 ps       532.6 to 560.3 ps
==================================================  ======================  ======================

The release 1.1 figures are those of its release run, and the release 1.2 figures those of the release run of b8bac3a.

Release 1.1
-----------

Release 1.1 was the design of commit c2255fb, with the open return pass and the SRAMs in pairs at the ends of the strip. Its release run passed the tile and failed the top's ``faults`` check on one of our own fault entries, whose message the passing views check also printed, so the design was not signed off. The entry was corrected, and release 1.2's release run planted it again.

Release 1.0
-----------

Release 1.0 was the design of commit d38d801. Its release run passed the sign-off command at both levels, and the tile's ``--release`` run passed with 29 checks once a fault patch had been rebased. The design was not signed off, and the top's ``--release`` run was not made, because two items stood on the pending list.

==========================  =================================================  =================================================
Item left open              Figure in release 1.0                              Closed in release 1.1
==========================  =================================================  =================================================
Flat timing                 The tile's view differed from flat timing on the   The open return pass leaves no arc that flat
                            return bus by up to 52.2 ps (hold) and 40.0 ps     timing blocks at level 3, and the largest
                            (setup) at SS, where level 3's tied ``rt_in``      difference is 8.0 ps at SS
                            blocks the gated pass's enable arc. Two
                            broadcast-bus setup slacks differed by 10.2 ps
Global route of the top     2 tracks over capacity on 2 edges over the         With the SRAMs in pairs at the strip's ends, the
                            SRAMs' columns, with a clean detailed route        global routes end with no overflow
==========================  =================================================  =================================================
