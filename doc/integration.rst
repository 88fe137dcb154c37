Biela-IRC integration notes
===========================

Biela-IRC is delivered as a hard block for the baseband SoC of the radio unit, which carries four of them, one for each uplink carrier. The block is the top ``biela_irc``, with 16 copies of the hardened tile ``irc_tile`` and four ``fakeregfile_128x64`` SRAMs inside. It takes the covariance from the estimator, which is placed next to it, and the channel columns on a second stream, and it sends the weights to the equalizer. What is seen at its ports and registers is specified in Biela-IRC interface.

The release run is the clean ``make signoff`` run of commit d38d801, recorded in the run record Release sign-off run. The figures here were first taken from the runs below, made on the RTL, constraints and flow of d38d801 before it, and each names its run. The release run rebuilt both levels from an empty folder and gave the same figures: its tile report equals Tile's, its top report equals Top rerun's in all 73 figures, and its latency, cell-mix, floorplan, scan and flat-timing steps printed the same lines as Latency and Own checks.

===========  ============================================================================================================
Run          What it is
===========  ============================================================================================================
Tile         The tile's sign-off run on its routed layout with the gated return pass
Top          The top's whole sign-off run on the SRAM grid, with that tile inside
Top rerun    The top's sign-off checks of placement, routing, timing, clocks, power and IR, after the last clock-tree change
Latency      Clock insertion delay and skew over the whole block, on the layouts of Top rerun and Tile
Own checks   The project's cell-mix, floorplan, scan shift and flat timing checks, on the same layouts
===========  ============================================================================================================

Instantiation
-------------

The block has no parameters. The tile's ``MS_CELLS`` (two multiply-subtract cells) and the pipeline depths are fixed in ``irc_pkg`` and built into the tile's layout. The ports, by group:

=============  ====================================================================================================  ===========  =====================
Group          Ports                                                                                                 Clock        Neighbour
=============  ====================================================================================================  ===========  =====================
Clocks         ``clk`` (850 MHz), ``clk_reg`` (200 MHz)                                                              ---          chip clock tree
Resets         ``rst_n``, ``rst_reg_n``, active low, asynchronous at the pins                                        ---          chip reset controller
Covariance     ``cov_tvalid``, ``cov_tready``, ``cov_tdata[191:0]``, ``cov_tlast``                                   ``clk``      estimator
Channel        ``chan_tvalid``, ``chan_tready``, ``chan_tdata[191:0]``, ``chan_tlast``                               ``clk``      channel source
Weights        ``wgt_tvalid``, ``wgt_tready``, ``wgt_tdata[191:0]``, ``wgt_tlast``                                   ``clk``      equalizer
Register port  ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``  ``clk_reg``  register master
Scan           ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``                                                    both         tester
=============  ====================================================================================================  ===========  =====================

``reg_wdata[31:24]`` is read by no register and may be tied off. The streams, the weights and the clock sit on the control strip along the south part of the die (streams on the west edge, weights on the east, clocks, resets, register port and scan on the south), as Biela-IRC floorplan, section Pins, gives. The die is 368.50 um by 436.32 um. The tile synthesizes to 24,720 cells (Tile). In the top the channels between tiles are 6.70 to 9.72 um wide, within the specification's 10 um, and the top's own cells fill 32.6% of its rows, 7.8% of them SLVT (Own checks).

Hand-off views
--------------

``make views`` collects the set from the final results of both levels into ``build/views/``, checks it as a set and writes a manifest of the files and the databases they come from once every check passes. It builds nothing itself, so ``make gds-top views-tile`` comes first.

======================================================  =========  ==========================  ==============================================================
File                                                    Level      Corners or modes            Contents
======================================================  =========  ==========================  ==============================================================
``irc_tile.gds``                                        irc_tile   ---                         Layout of the tile
``irc_tile.lef``                                        irc_tile   ---                         Abstract, 599 signal pins and the M6 supply pins
``irc_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``  irc_tile   SS (0.63 V, 100 C), TT, FF  Timing models, each written in a session of its own corner
``irc_tile.v``, ``irc_tile.spef``                       irc_tile   one RC set                  Routed netlist and parasitics, for flat timing
``biela_irc.gds``                                       biela_irc  ---                         Layout with the tile's GDS merged in, the SRAMs without layout
``biela_irc.v``                                         biela_irc  ---                         Netlist, with the tiles and SRAMs as instances
``biela_irc.spef``                                      biela_irc  one RC set                  Parasitics of the top's own nets
``biela_irc.func.sdc``, ``biela_irc.shift.sdc``         biela_irc  func, shift                 Constraints by mode
======================================================  =========  ==========================  ==============================================================

``make views`` also writes ``build/views/MANIFEST.json``. The manifest gives each file's size and SHA-256, the file and database it was taken from, and the commit, marked dirty when the tree had changes. ASAP7 has one set of RC rules, so one SPEF of the top serves SS, TT and FF, as it does in sign-off. The SDC of each mode is the committed one with its reference pins written out, so it can be read without the sign-off command's SDC procedures.

Before the manifest is written, the set is loaded as integration would load it, and any failure stops the target.

==========  ===================================================================================================
Check       Passes when
==========  ===================================================================================================
Pin match   The tile abstract's pins match the tile's RTL ports and the pins of its layout
GDS         The top's GDS holds the tile's layout, placed once for every tile instance of the netlist
Link        The top's netlist links in OpenSTA on the kit's, the tile's and the SRAM's Liberty with no cell missing
Parasitics  Every net with a load carries parasitics from the SPEF, in each mode at SS, TT and FF
Slack       The worst setup and hold slack over both modes and all corners lie within 2% of the period of the
            figures in ``runs/signoff.csv``
==========  ===================================================================================================

The results of the latest check are in the run record Hand-off views.

The SRAM is the kit's ``fakeregfile_128x64`` (8.36 um by 33.6 um). The kit gives it an abstract and a Liberty view at typical conditions only, and no layout. Timing and power figures that involve the SRAM are therefore estimates, and on the chip a memory of the same outline and pins takes its place.

Clocks
------

``clk`` reaches every register of the strip and the tiles through a trunk from the south edge and an H-tree to the tile clock pins. For balancing with the estimator and the equalizer, the insertion delay from the block's ``clk`` pin is the following. The arrivals are late ones with the 5% derate, from Latency. The last column is each tile's own latency from its clock pin, from the tile's own check in Own checks.

========  ========================  =========  ===========  ===================  ==============================
Corner    Every register of clk     Mean       Block skew   Skew in a tile, max  Tile's own latency
========  ========================  =========  ===========  ===================  ==============================
SS        523.5 to 566.7 ps         535.4 ps   43.2 ps      16.1 ps              221.8 to 237.8 ps
TT        388.6 to 410.7 ps         397.6 ps   22.1 ps      14.7 ps              154.1 to 168.7 ps
FF        303.4 to 331.2 ps         320.2 ps   27.9 ps      16.5 ps              115.4 to 132.0 ps
========  ========================  =========  ===========  ===================  ==============================

The specification's limit is 595 ps at SS, so 28.3 ps remain at the latest register, which is in the strip. The SRAM clock pins are reached at 556.7 to 562.0 ps at SS, and that figure rests on the SRAM's typical-only model. At SS the tile's own latency lies inside the specification's 200 to 260 ps.

The port budgets below count from the mean arrival at the top's own port registers, as sign-off measured it in Top rerun. On ``clk`` that is 519.8 ps at SS, 375.0 ps at TT and 292.7 ps at FF over 1,190 port registers, with at most 7.6 ps of skew among them. On ``clk_reg`` it is 132.3, 92.1 and 69.2 ps over 68 port registers. The clock slew at the registers is at most 26.1 ps at TT. Biela-IRC constraints, section Port reference, says how any other timing of the top must take this reference.

Port budgets
------------

Each budget is the delay outside the block, on every port of the interface in both directions. The minimum external delay is 0, every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load. Biela-IRC constraints gives every exception and its reason.

=========================  =====  ============  ================  ==============================================
Ports                      Mode   Clock         Budget            Note
=========================  =====  ============  ================  ==============================================
``cov_*``                  func   clk           470 ps            estimator, adjacent
``chan_*``                 func   clk           530 ps
``wgt_*``                  func   clk           590 ps            equalizer, farther away
``reg_*``                  func   clk_reg       2250 ps
``scan_in``                func   clk           100 ps            held steady while ``scan_en`` is 0
``scan_out``               func   clk           588 ps
``rst_n``, ``rst_reg_n``   func   ---           1176 ps, 5000 ps  maximum delay to the synchronizer, no hold
``scan_in``, ``scan_out``  shift  clk, clk_reg  4000 ps           chain 16 on ``clk_reg``, the others on ``clk``
every other port           shift  as func       4000 ps
=========================  =====  ============  ================  ==============================================

Top rerun met every budget, with a worst setup slack of 60.0 ps at SS and a worst hold slack of 9.9 ps at FF over both modes. The top was timed there on the tile's Liberty views, so the slack of paths through a tile rests on those views. In Tile the worst setup slack is 21.7 ps at SS, on the bound of the return registers, and the worst hold slack 6.0 ps at FF. The tile's return-bus budgets are 600 ps on ``rt_in`` and 376 ps on ``rt_out`` in functional mode, as Biela-IRC constraints, section Tile budgets, derives them.

Resets
------

Each reset is synchronized by two flops in its own domain. Both clocks must run while a reset is asserted, because the flops behind the synchronizers have synchronous resets. No order between the two resets is needed.

==============  ====================  ===================================================================================
Reset           Minimum length        While asserted, and after
==============  ====================  ===================================================================================
``rst_n``       16 ``clk`` cycles     ``cov_tready``, ``chan_tready`` and ``wgt_tvalid`` are low. The three streams are reset with the block, so the estimator, the channel source and the equalizer must be reset with ``rst_n``. Afterwards CTRL.enable is 0 and DIAG_LOAD is 0, and no covariance packet is taken until software sets the enable
``rst_reg_n``   4 ``clk_reg`` cycles  ``reg_ack`` is low, and the master must drop ``reg_req``. A request that the ``clk`` side had already taken completes there
==============  ====================  ===================================================================================

Biela-IRC interface, section Resets, gives the rest of each reset's effect.

Scan
----

Every flop is a scan flop on one of 17 chains, and no chain crosses clocks. To shift, hold ``scan_en`` high, run ``clk`` and ``clk_reg`` at 100 MHz and shift for at least the longest chain, 4,188 cycles. ``scan_en`` also forces every clock gate open. The scan flops invert their scan data, so some chains deliver the pattern inverted. The figures below come from the scan shift simulation of Own checks, 4,700 cycles on the routed top with the tile's routed netlist inside.

=================================  =======  =====  ============
Chains                             Clock    Flops  ``scan_out``
=================================  =======  =====  ============
0, 4, 8                            clk      4,183  inverted
12                                 clk      4,184  true
1, 2, 5, 6, 9, 10, 13, 14          clk      4,184  true
3, 7, 11, 15                       clk      4,188  true
16                                 clk_reg  74     true
=================================  =======  =====  ============

Chain c runs from ``scan_in[c]`` through tile chain c mod 4 of stack c/4, from level 3 down, and then through 615 or 616 flops of the strip under that stack. Each tile has four chains of 892 or 893 flops. The shift simulation passed on every chain of the top and of the tile. No test patterns were generated and no capture was simulated.

Power
-----

The block draws 214.8 mW at TT over the sustained workload (Top rerun). That is the testbench's workload run, 6,210 ns at 391.9 cycles per inversion, with its switching activity read from a simulation without cell delays, so glitch power is left out. It comes to about 99 nJ per inversion.

===============  ========  =================================================================================================================================
Part             Power     Basis
===============  ========  =================================================================================================================================
Top's own cells  21.3 mW   clock 5.4 mW, registers 10.5 mW, logic 5.3 mW
16 tiles         164.6 mW  10.29 mW each, from the tile's own workload run (Tile)
Four SRAMs       28.9 mW   the remainder, which sign-off takes from the SRAM's typical-only Liberty view and the 2.5 mW an SRAM of its limits (estimate)
Block            214.8 mW
===============  ========  =================================================================================================================================

Each tile is counted at the power of the tile at stack 0, level 0, so the spread between tiles is not shown.

Power grid and IR drop
----------------------

The block's supply pins are its M9 straps, 1.6 um wide at a 20 um pitch (18 shapes of VDD and 19 of VSS). Inside the block the static drop is limited to 3% per rail, shared as 2% for the top's grid and 1% for each tile's, and the drop of the chip's grid up to the block's pins comes on top of it.

===================================================================================  =====  =====  ==========================================================
Feed                                                                                 VDD    VSS    Run and worst place
===================================================================================  =====  =====  ==========================================================
40 um micro-bump array, VDD and VSS in alternate columns from x = 7.68 and 25.08 um  1.93%  1.82%  Top rerun, a clock buffer of the strip (VDD) and SRAM 0 (VSS)
Tile's own grid, fed at its M6 pins                                                  0.34%  0.41%  Tile, a clock buffer of the tile
===================================================================================  =====  =====  ==========================================================

Both levels stay within their shares, and even the worst figures of the two levels added, 2.27% on VDD and 2.23% on VSS, stay within the specification's 3%. The chip's grid must feed every M9 strap at least as densely as a 40 um bump array, with VDD and VSS columns starting at the west edge, and hold its own drop to what the chip's budget leaves above the block's 3%. The drop was computed at TT from the power above, with each tile at its own 10.29 mW, so it is an estimate in the same respects.

Estimates and checks left out
-----------------------------

The following figures are estimates, and these checks were not made or were made only in part, in the runs named at the top of this page.

================================  =========================================================================================
Item                              What rests on an estimate or was left out
================================  =========================================================================================
SRAM timing                       Typical-only Liberty view, derated by 10% each way in place of 5%. Every path that touches an SRAM, and the SRAM clock arrivals, are estimates
SRAM layout                       None. DRC and LVS take the SRAM as its LEF pins, and the chip must place a memory of the same outline and pins
SRAM power                        Typical Liberty only, so the block's power and IR drop are estimates
Top timing                        Timed on the tile's Liberty views, not flat. Flat timing differs from the views by up to 52.2 ps (hold) and 40.0 ps (setup) at SS on the return bus, where the view keeps the arc from the registered pass enable that level 3's tied ``rt_in`` blocks flat, and by 10.2 ps on two broadcast-bus setup slacks. Every other tile pin and endpoint agrees within the specification's 10 ps
Timer agreement                   The flat timing sessions, in the router's timer, give a worst setup slack of -52.0 ps at SS in both views, where sign-off gives +60.0 ps. The run record Hand-off views, section Which timer, found such a gap in that timer and not in OpenSTA, and the path was not traced on this layout
RC corners                        One set of RC rules serves the slow and the fast corner
DRC                               The deck ran on 326 of the top's 1,628 windows and 36 of the tile's 81. 209,752 markers at the top and 9,528 in the tile lie in rules that stock ASAP7 blocks break too, and were not judged. The deck ran on the top's layout before the last clock-tree change
LVS                               ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, no device was extracted, and the top's check did not look inside the tiles. It ran on the same layout as DRC
Antennas                          The kit has no antenna rules, so none were checked
Power                             No glitch power. Each tile counted at one copy's figure
Equivalence                       Made with ``scan_en`` at 0 and the scan outputs not compared. 246 of the top's compare points and 304 of the tile's rest on random simulation, not proof
Clock crossings                   Structure only. Shift mode was not searched
Routing                           Nets with a wider rule were held to the LEF spacing, not to their own rule's. Global routing ends 2 tracks over capacity on 2 edges over the SRAMs, and detailed routing ends with no violation
Fanout                            Limited by neither Liberty nor the SDC
Scan                              Shift only, no test patterns
Hand-off set check                Last run on an earlier build of both levels (run record Hand-off views), not on these layouts
================================  =========================================================================================

Status
------

The design is not signed off. The release run will decide it, and until its record is written no run has given SIGNOFF PASS on both levels. The runs before it ended as follows.

=========  =======================  ===============================================================================================
Run        Verdict                  Cause
=========  =======================  ===============================================================================================
Tile       FAIL, 26 checks passed   The SDC check found the configuration's older ``rt_out`` budget of 480 ps against the constraints' 376 ps. The configuration was brought to 376 ps during the run, and the clock, SDC, constraint and exception checks passed when run again on the same layout
Top        FAIL, 28 checks passed   The levels check failed only because Tile's report says FAIL, and the weight output's RTL changed after it
Top rerun  PARTIAL, 10 passed       Only the checks named in the table of runs were run, and all passed
=========  =======================  ===============================================================================================

Since the sign-off runs of commits 08931b4 (tile) and 1a495d1 (top), the tile has gained the registered return-pass enable and a bound on its return registers, the return bus's budgets were split again, step 10 of the elimination was shortened, the SRAMs got their own power grid, and the strip's clock was aimed 20 ps below the tiles' mean. The VDD drop at the bump feed is now within the top's 2%, and the latest register within the specification's 595 ps. Every step of the elimination takes at most 20 cycles, the pivot-step loop's limit, and an inversion takes 391.9 cycles against the specification's 448 (478.9 with one multiply-subtract cell, against 480). Two items stay open in the pending list: the agreement of flat timing with the tile's views on the return bus, and the global-route overflow.
