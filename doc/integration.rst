Biela-IRC integration notes
===========================

Biela-IRC is delivered as a hard block for the baseband SoC of the radio unit, which carries four of them, one for each uplink carrier. The block is the top ``biela_irc``, with 16 copies of the hardened tile ``irc_tile`` and four ``fakeregfile_128x64`` SRAMs inside. It takes the covariance from the estimator, which is placed next to it, and the channel columns on a second stream, and it sends the weights to the equalizer. What is seen at its ports and registers is specified in Biela-IRC interface.

Most figures on this page come from sign-off runs made before the last changes to the tile's RTL (the replicated return-pass enable) and constraints. Each figure names its run, written as "from the sign-off run of commit X", and every such figure is to be replaced by that of the final sign-off run. The runs are these.

===========  ======================================================================================================
Run          What it is
===========  ======================================================================================================
Tile         The tile's sign-off run of commit 08931b4 (RTL of 0378f33), SIGNOFF PASS with 27 checks
Top          The top's sign-off run of commit 1a495d1 (layout routed at 113e1c2, on that tile), SIGNOFF PASS with 30 checks
Latency      Clock insertion delay and skew over the whole block, on the same layouts of the top and the tile
IR           biela_irc static IR drop at bump feed points, on the same layout with the feed of commit 760a6e2
Scan         Scan shift simulation, on the same routed top with the tile's routed netlist inside
===========  ======================================================================================================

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

``reg_wdata[31:24]`` is read by no register and may be tied off. The streams, the weights and the clock sit on the control strip along the south part of the die (streams on the west edge, weights on the east, clocks, resets, register port and scan on the south), as Biela-IRC floorplan, section Pins, gives. The die is 368.50 um by 436.32 um.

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

``clk`` reaches every register of the strip and the tiles through a trunk from the south edge and an H-tree to the tile clock pins. For balancing with the estimator and the equalizer, the insertion delay from the block's ``clk`` pin is the following. The arrivals are late ones with the 5% derate, from Latency on the layouts of the sign-off runs of commits 08931b4 and 1a495d1.

========  ========================  =========  ===========  ==================================
Corner    Every register of clk     Mean       Skew         Tile clock pins
========  ========================  =========  ===========  ==================================
SS        521.3 to 587.6 ps         539.4 ps   66.3 ps      302.1 to 304.4 ps
TT        388.0 to 416.2 ps         399.8 ps   28.2 ps      ---
FF        309.2 to 331.8 ps         321.5 ps   22.7 ps      ---
========  ========================  =========  ===========  ==================================

The specification's limit is 595 ps at SS, so 7.4 ps remain at the latest register (a launch register of stack 2). The SRAM clock pins, reached at 566.7 to 571.9 ps at SS, rest on the SRAM's typical-only model. ``clk_reg`` reaches its 74 registers at 84.3 to 85.4 ps at SS (Latency, not held to a limit).

The port budgets below count from the mean arrival at the top's own port registers, as the sign-off measured them without the derate: 538.0 ps at SS, 383.7 ps at TT and 296.5 ps at FF on ``clk``, with 11.3 ps of skew among the 1,189 port registers, and 77.8, 55.2 and 42.7 ps on ``clk_reg`` (from the sign-off run of commit 1a495d1). The clock slew at the registers is at most 26.0 ps at TT.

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

The sign-off met every budget, with a worst setup slack of 41.7 ps at SS and a worst hold slack of 10.1 ps at FF over both modes (from the sign-off run of commit 1a495d1). The top was timed there on the tile's Liberty views, so the slack of paths through a tile rests on those views.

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

Every flop is a scan flop on one of 17 chains, and no chain crosses clocks. To shift, hold ``scan_en`` high, run ``clk`` and ``clk_reg`` at 100 MHz and shift for at least the longest chain, 4,172 cycles. ``scan_en`` also forces every clock gate open. The scan flops invert their scan data, so some chains deliver the pattern inverted. The figures below come from Scan, on the routed top of the sign-off run of commit 1a495d1.

=================================  =======  =====  ============
Chains                             Clock    Flops  ``scan_out``
=================================  =======  =====  ============
0, 4, 8                            clk      4,171  inverted
12                                 clk      4,172  true
1 to 3, 5 to 7, 9 to 11, 13 to 15  clk      4,172  true
16                                 clk_reg  74     true
=================================  =======  =====  ============

Chain c runs from ``scan_in[c]`` through tile chain c mod 4 of stack c/4, from level 3 down, and then through 615 or 616 flops of the strip under that stack. The shift simulation passed on every chain. No test patterns were generated and no capture was simulated.

Power
-----

The block draws 211.6 mW at TT over the sustained workload (from the sign-off run of commit 1a495d1): the testbench's workload run, 6,295 ns at 397.9 cycles per inversion, with its switching activity read from a simulation without cell delays, so glitch power is left out. That is about 99 nJ per inversion.

===============  ========  =================================================================================================================================
Part             Power     Basis
===============  ========  =================================================================================================================================
Top's own cells  21.0 mW   clock 5.1 mW, registers 10.5 mW, logic 5.4 mW
16 tiles         161.7 mW  10.1 mW each, from the tile's own workload run (Tile)
Four SRAMs       28.8 mW   the remainder, which the sign-off takes from the SRAM's typical-only Liberty view and the 2.5 mW an SRAM of its limits (estimate)
Block            211.6 mW
===============  ========  =================================================================================================================================

Each tile is counted at the power of the tile at stack 0, level 0, so the spread between tiles is not shown.

Power grid and IR drop
----------------------

The block's supply pins are its M9 straps, 1.6 um wide at a 20 um pitch (18 shapes of VDD and 19 of VSS). Inside the block the static drop is limited to 3% per rail, shared as 2% for the top's grid and 1% for each tile's, and the drop of the chip's grid up to the block's pins comes on top of it.

===================================================================================  =====  =====  =============================================
Feed                                                                                 VDD    VSS    Run
===================================================================================  =====  =====  =============================================
Every M9 strap over its whole length                                                 1.42%  1.21%  from the sign-off run of commit 1a495d1
40 um micro-bump array, VDD and VSS in alternate columns from x = 7.68 and 25.08 um  2.20%  1.98%  IR, worst at the supply pins of SRAMs 3 and 0
Tile's own grid, fed at its M6 pins                                                  0.42%  0.41%  from the sign-off run of commit 08931b4
===================================================================================  =====  =====  =============================================

The chip's grid must therefore feed every M9 strap at least as densely as a 40 um bump array, with VDD and VSS columns starting at the west edge, and hold its own drop to what the chip's budget leaves above the block's 3%. Even so the top's VDD drop misses its 2% by 0.2 points at the SRAMs, whose local M5 straps are too narrow, and the next top run has to widen them. The drop was computed at TT from the power above, with each tile at its own 10.1 mW, so it is an estimate in that respect.

Estimates and checks left out
-----------------------------

The following figures are estimates, and these checks were not made or were made only in part, in the sign-off runs of commits 08931b4 and 1a495d1.

================================  =========================================================================================
Item                              What rests on an estimate or was left out
================================  =========================================================================================
SRAM timing                       Typical-only Liberty view, derated by 10% each way in place of 5%. Every path that touches an SRAM, and the SRAM clock arrivals, are estimates
SRAM layout                       None. DRC and LVS take the SRAM as its LEF pins, and the chip must place a memory of the same outline and pins
SRAM power                        Typical Liberty only, so the block's power and IR drop are estimates
Top timing                        Timed on the tile's Liberty views, not flat. Flat timing of the earlier tile missed the 10 ps agreement on the return bus (the view up to 268 ps pessimistic) and on ``scan_in`` (27.7 ps); the tile has since changed and flat timing was not rerun
RC corners                        One set of RC rules serves the slow and the fast corner
DRC                               The deck ran on 326 of the top's 1,628 windows and 36 of the tile's 81. 207,794 markers at the top and 9,519 in the tile lie in rules that stock ASAP7 blocks break too, and were not judged
LVS                               ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, no device was extracted, and the top's check did not look inside the tiles
Antennas                          The kit has no antenna rules, so none were checked
Power                             No glitch power. Each tile counted at one copy's figure
Equivalence                       Made with ``scan_en`` at 0 and the scan outputs not compared. 246 of the top's compare points rest on random simulation, not proof
Clock crossings                   Structure only. Shift mode was not searched
Routing                           Nets with a wider rule were held to the LEF spacing, not to their own rule's
Fanout                            Limited by neither Liberty nor the SDC
Scan                              Shift only, no test patterns
================================  =========================================================================================

Status
------

The tile and the top each passed sign-off in runs of their own (27 and 30 checks), but not in one clean ``make signoff`` run, and the design is not signed off. Since those runs the tile's RTL has gained a replicated return-pass enable (13 flops, commit e734eb4) and its constraints a bound on the return registers (commit 6d5923b), so both levels need the final run, and every figure above that names commit 08931b4 or 1a495d1 is to be taken from it. Two items are open: the top's VDD drop at a bump feed (above), and the agreement of flat timing with the tile's views. Step 10 of the elimination takes 21 cycles against the 20 of the pivot-step loop (Biela-IRC design review, finding 17), and the throughput of 397.9 cycles per inversion holds with it.
