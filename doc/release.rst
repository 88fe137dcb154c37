Biela-IRC release 1.1
=====================

Release 1.1 is the second hand-off of Biela-IRC to chip integration. Its design is that of commit c2255fb. The tile's return pass has no gate, so the tile's timing views now agree with flat timing, and the SRAMs stand in pairs at the two ends of the control strip, so the top's global routes end with no overflow. The release run took c2255fb from a clean checkout and an empty build folder through synthesis, layout, the sign-off command at both levels with ``--release``, the hand-off views and our own checks (run record Release sign-off run). It passed the tile and failed the top on one of our own fault entries, whose message the passing views check prints too (run record Release sign-off run). That entry is corrected, but the top's release run was not repeated, so the top's ``faults`` check stands on the pending list and the design is not signed off at this release. Every other check of the sign-off command and every script of our own passed.

Changes since release 1.0
-------------------------

The two-cell tile's return pass is open. ``rt_out`` is the OR of the return port register and ``rt_in``, so the port registers and the saturation bit are the only registers with an arc to ``rt_out``, at every level alike. Because every level below a sending level now sees its sums, the levels send their 8-cycle sum windows during the weight product 8 cycles apart (``PRODUCT_HOP`` of 8), and each tile holds the pairs it captures in two delay registers before it adds them (Biela-IRC tile array, section Weight product). An inversion takes 397.9 cycles, against 391.9 in release 1.0 and the specification's 448. The one-cell build keeps the gated pass, because spacing its 16-cycle windows would take it over its 480 cycles, and it stays at 478.9 (section Choice of the return pass of the same page). The change was reviewed before its RTL was written, and its findings 22 to 24 are in Biela-IRC design review.

The tile's hold repair now puts its delay cells on the cell input of the path with the most setup slack, rather than at the endpoint. On the return bus that input is the OR's pin from ``rt_in``, so the pass pays for the delay and the port register's 240 ps bound does not.

Finding 22 was a fault of the testbench. After a compute reset that took the last beat of a covariance packet on its entering edge, the covariance source went on one matrix ahead of the channel source. Both sources now count such a beat as aborted, the Resets section of Biela-IRC interface states the case, and ``test=reset_compute`` at seed 29 is in the bench lists of both levels. The RTL did not change for it.

SRAMs 0 and 1 now stand at the west end of the strip with their pin edges east, and SRAMs 2 and 3 at the east end with their pin edges west. The middle of the strip, where the pivot unit, the sequencer and the launch and return units sit, then has no SRAM column for its traffic to cross. Because each pair draws its current beside one bump column, a second set of M8 straps over the strip halves the M8 pitch there (Biela-IRC floorplan, section Power grid).

==================================================  ======================  ======================
Figure                                              Release 1.0             Release 1.1
==================================================  ======================  ======================
Cycles per inversion, two cells                     391.9                   397.9
Largest difference, flat timing against the views   52.2, 31.1, 24.7 ps     8.0, 7.1, 5.7 ps
at SS, TT, FF
Top's global routes over capacity                   2 tracks on 2 edges     none
Static IR drop of the top, VDD and VSS              1.93%, 1.82%            1.49%, 1.15%
Tile cells and flops                                24,720 and 3,569        24,951 and 3,748
Top's own cells                                     49,846                  51,200
Block power at TT                                   214.8 mW                215.8 mW
Energy per inversion                                about 99 nJ             about 101 nJ
==================================================  ======================  ======================

Before the release run, c2255fb was built once and signed off at both levels with ``--record``, and the release 1.1 figures above and in Sign-off figures below come from that candidate build. Its flat timing ran in the router's own timer. The IR figures come from the sign-off command's IR check alone on the SRAM-pair layout, with each tile at the release 1.0 tile's 10.29 mW.

Contents
--------

=======================  ===============================================================================================
Item                     Contents
=======================  ===============================================================================================
RTL                      Both levels, with ``MS_CELLS`` of 2, three-stage multiply-subtract cells and the open return
                         pass
Testbench                The top-level bench (12 runs in the sign-off, ``flags_overlap`` and the step-time monitor beside
                         it), unit benches, the reference model and its generated cases
Constraints              SDC of the tile and the top in the ``func`` and ``shift`` modes
Layout scripts           Floorplan, pins, power grid, scan, clock tree and routing of both levels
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
irc_tile    SIGNOFF PASS  28 passed, 5 of 5 faults caught  latency and skew, SLVT share and utilization, scan
                                                           shift: pass
biela_irc   SIGNOFF FAIL  29 passed, ``faults`` failed     block latency, floorplan, scan shift, flat timing
                          (2 of 3 caught)                  and reset: pass. Views, run by hand: pass
==========  ============  ===============================  ===================================================

Sign-off figures
----------------

==========================  ======================  ==========================================
Figure                      irc_tile                biela_irc
==========================  ======================  ==========================================
Verdict on the candidate    SIGNOFF PASS, 28        SIGNOFF PASS, 30 checks
                            checks
Setup slack at SS           +19.4 ps                +53.2 ps
Hold slack at FF            +6.1 ps                 +10.0 ps
Synthesized cells           24,951 (3,748 flops)    51,200 of its own
Power, workload at TT       10.40 mW                215.8 mW
Static IR drop              0.28%                   1.50% at a 40 um bump array
Mutants caught              29 of 30, 19 of 20      28 of 30, 20 of 20
Line and branch coverage    97.7%, 100%             99.0%, 99.2%
==========================  ======================  ==========================================

The power and IR figures rest on the SRAM's typical-only view and are estimates.

Known limits
------------

==========================  ================================================================================================
Item                        Figure or limit
==========================  ================================================================================================
Estimates                   Power (215.8 mW) and IR drop (1.50%) rest on the SRAM's typical-only view
Flat timing timer           Flat timing runs in the router's own timer, whose worst setup slack at SS is -50.9 ps where
                            sign-off gives +53.2 ps. The move to OpenSTA was not finished
Checks made in part         The top's DRC samples 326 of its 1,628 windows, and LVS traces metal to the cells' pins
                            only
Floorplan review            The SRAM pairs change the plan's floorplan and have not had the design review that the plan
                            had
==========================  ================================================================================================

Biela-IRC integration notes give the clocks, budgets, resets, scan and power that the chip must provide.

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
