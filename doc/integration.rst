Biela-IRC integration notes
===========================

Biela-IRC is delivered as a hard block for the baseband SoC of the radio unit, which carries four of them, one for each uplink carrier. The block is the top ``biela_irc``, with 16 copies of the hardened tile ``irc_tile`` and four ``fakeregfile_128x64`` SRAMs inside. It takes the covariance from the estimator, which is placed next to it, and the channel columns on a second stream, and it sends the weights to the equalizer. What is seen at its ports and registers is specified in Biela-IRC interface.

These notes describe release 1.5, released at commit 842e9e1. Its pins, budgets, clocks, resets, die and bump array are those of release 1.4, and both levels keep release 1.4's spare cells for later metal-only changes (Spare cells, below). For firmware, STATUS busy now holds until a matrix's SINR beat is accepted and STATUS bit 7 reports a channel framing error (Release 1.5, below). The figures come from the runs below.

=============  ==========================================================================================================
Run            What it is
=============  ==========================================================================================================
Release run    The clean ``make signoff SIGNOFF_FLAGS=--release`` of 842e9e1 from an empty build folder: the sign-off
               command at both levels (Tile sign-off, Top sign-off), the latency, cell-mix, floorplan, spare, scan,
               views, flat-timing and digest steps and the STATUS benches (run record Release sign-off run, section
               Release 1.5)
Power corners  ``make power-corners`` on the release run's own build of 842e9e1: both levels' power and IR checks
               at TT and FF (run record Power and IR drop at SS, TT and FF)
=============  ==========================================================================================================

Instantiation
-------------

The block has no parameters. The tile's ``MS_CELLS`` (two multiply-subtract cells) and the pipeline depths are fixed in ``irc_pkg`` and built into the tile's layout. The ports, by group:

=============  ====================================================================================================  ===========  =====================
Group          Ports                                                                                                 Clock        Neighbour
=============  ====================================================================================================  ===========  =====================
Clocks         ``clk`` (850 MHz), ``clk_reg`` (110 to 200 MHz)                                                       ---          chip clock tree
Resets         ``rst_n``, ``rst_reg_n``, active low, asynchronous at the pins                                        ---          chip reset controller
Covariance     ``cov_tvalid``, ``cov_tready``, ``cov_tdata[191:0]``, ``cov_tlast``                                   ``clk``      estimator
Channel        ``chan_tvalid``, ``chan_tready``, ``chan_tdata[191:0]``, ``chan_tlast``                               ``clk``      channel source
Weights        ``wgt_tvalid``, ``wgt_tready``, ``wgt_tdata[191:0]``, ``wgt_tlast``                                   ``clk``      equalizer
Register port  ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``  ``clk_reg``  register master
Scan           ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``                                                    both         tester
=============  ====================================================================================================  ===========  =====================

``reg_wdata[31:24]`` is read by no register and may be tied off. The streams, the weights and the clock sit on the control strip along the south part of the die (streams on the west edge, weights on the east, clocks, resets, register port and scan on the south), as Biela-IRC floorplan, section Pins, gives. The four SRAMs stand in pairs, SRAMs 0 and 1 at the strip's west end and SRAMs 2 and 3 near its east end, at x = 315.95 and 330.75 um, each pair under a VDD column of the bump array (Power grid and IR drop). The rows east of the east pair hold no logic, and the die is 368.50 um by 434.16 um. The tile synthesizes to 24,866 cells with 3,728 flops (Tile sign-off), and the top to 40,741 cells of its own with 9,240 flops (Top sign-off). In the top the channels between tiles are 6.70 to 9.72 um wide, within the specification's 10 um. The top's own cells and taps fill 29.1% of its rows, and 11.3% of its cells are SLVT (Release run).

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

In the release run of 1.5 the set check left none of the top's 59,866 loaded nets unannotated in either mode at any corner, and its worst setup and hold slack were 113.5 and 8.2 ps, within 23.5 ps of the record's 131.6 and 8.1 ps.

The SRAM is the kit's ``fakeregfile_128x64`` (8.36 um by 33.6 um). The kit gives it an abstract and a Liberty view at typical conditions only, and no layout. Timing and power figures that involve the SRAM are therefore estimates, and on the chip a memory of the same outline and pins takes its place.

Clocks
------

``clk`` reaches every register of the strip and the tiles through a trunk from the south edge and an H-tree to the tile clock pins. For balancing with the estimator and the equalizer, the insertion delay from the block's ``clk`` pin is given below. The arrivals are late ones with the 5% derate. The last column is each tile's own latency from its clock pin.

======================  ========================  ===========  ===========  ===================  ==============================
Corner                  Every register of clk     Mean         Block skew   Skew in a tile, max  Tile's own latency
======================  ========================  ===========  ===========  ===================  ==============================
SS                      520.1 to 561.2            535.1        41.1         24.6                 222.8 to 247.4
TT                      386.5 to 408.0            396.5        21.5         19.0                 155.9 to 174.8
FF                      296.3 to 332.4            318.4        36.1         19.0                 117.6 to 136.6
======================  ========================  ===========  ===========  ===================  ==============================

The figures are those of the release run of 1.5 (``make block-latency`` and ``make check-tile``), and they count the spare flops, which are sinks of the ungated branch like every other register. The specification's limit is 595 ps at SS, and 33.8 ps remain at the latest register, one of the strip's own (542.6 to 561.2 ps, the tiles' registers 520.1 to 547.6 ps). The SRAM clock pins are reached at 544.5 to 547.1 ps at SS, and that figure rests on the SRAM's typical-only model. The tile's own latency must lie inside the specification's 200 to 260 ps at SS.

The port budgets below count from the mean arrival at the top's own port registers, as sign-off measures it. Biela-IRC constraints, section Port reference, says how any other timing of the top must take this reference.

==================================  ===========  ===========  ===========
Mean arrival at the port registers  SS (ps)      TT (ps)      FF (ps)
==================================  ===========  ===========  ===========
On ``clk``                          510.5        365.2        282.9
On ``clk_reg``                      89.0         63.2         48.8
==================================  ===========  ===========  ===========

These are the means that the model sessions of the release run's flat timing took as the port reference, in functional mode.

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

Top sign-off met every budget, with a worst setup slack of 131.6 ps at SS and a worst hold slack of 8.1 ps at FF over both modes. The top is timed there on the tile's Liberty views, so the slack of paths through a tile rests on those views. In Tile sign-off the worst setup slack is 20.8 ps at SS and the worst hold slack 6.1 ps at FF. The tile's return-bus budgets are 600 ps on ``rt_in`` and 376 ps on ``rt_out`` in functional mode, as Biela-IRC constraints, section Tile budgets, derives them.

Resets
------

Each reset is synchronized by two flops in its own domain. Both clocks must run while a reset is asserted, because the flops behind the synchronizers have synchronous resets. No order between the two resets is needed.

==============  ====================  ===================================================================================
Reset           Minimum length        While asserted, and after
==============  ====================  ===================================================================================
``rst_n``       16 ``clk`` cycles     With ``clk_reg`` at 110 MHz or faster. ``cov_tready``, ``chan_tready`` and ``wgt_tvalid`` are low. The three streams are reset with the block, so the estimator, the channel source and the equalizer must be reset with ``rst_n``. Afterwards CTRL.enable is 0 and DIAG_LOAD is 0, and no covariance packet is taken until software sets the enable
``rst_reg_n``   4 ``clk_reg`` cycles  ``reg_ack`` is low, and the master must drop ``reg_req``. A request that the ``clk`` side had already taken completes there
==============  ====================  ===================================================================================

A stream beat can still be taken on the edge at which the ``clk`` domain enters reset, and the block drops it with the rest of its packet. The estimator and the channel source must both start again from the same matrix, and a source whose last beat fell on that edge must not count that packet as sent. Otherwise the block pairs the covariance of one matrix with the channel columns of the next. Biela-IRC interface, section Resets, gives an example and the rest of each reset's effect.

Scan
----

Every flop is a scan flop on one of 17 chains, and no chain crosses clocks. To shift, hold ``scan_en`` high, run ``clk`` and ``clk_reg`` at 100 MHz and shift for at least the longest chain, 4,324 cycles. ``scan_en`` also forces every clock gate open. The scan flops invert their scan data, so some chains deliver the pattern inverted. The figures below come from the scan shift simulation of the release run on the routed top with the tile's routed netlist inside.

=======  =======  ==============  =========================
Chains   Clock    Flops           ``scan_out``
=======  =======  ==============  =========================
0 to 15  clk      4,319 to 4,324  inverted but on 7, 11 and 15
16       clk_reg  76              true
=======  =======  ==============  =========================

Chain c runs from ``scan_in[c]`` through tile chain c mod 4 of stack c/4, from level 3 down, and then through 575 or 576 flops of the strip under that stack. Each tile has four chains of 936 or 937 flops. The spare flops of both levels are links of these chains. No test patterns were generated and no capture was simulated.

Power
-----

The block draws 186.7 mW at SS over the testbench's sustained workload (Top sign-off), 212.8 mW at TT and 268.2 mW at FF (Power corners). The workload runs at 397.9 cycles per inversion, and its switching activity is read from a simulation without cell delays, so glitch power is left out.

=================================  ==============================  ==================================================
Figure                             Value                           Basis
=================================  ==============================  ==================================================
Block, SS                          186.7 mW                        Top sign-off, with the SRAMs as estimates
Block, TT and FF                   212.8 mW, 268.2 mW              Power corners
One tile, SS, TT and FF            8.91, 10.33 and 13.45 mW        Tile sign-off and Power corners, from the tile's
                                                                   own workload run
Cycles per inversion               397.9 (478.9 with one           testbench workload
                                   multiply-subtract cell)
Energy per inversion, SS           about 87.4 nJ                   186.7 mW x 397.9 cycles x 1.176 ns
=================================  ==============================  ==================================================

Each tile is counted at the power of the tile at stack 0, level 0, so the spread between tiles is not shown. The SRAMs' share is taken from their typical-only Liberty view and the 2.5 mW for each SRAM that the specification counts.

Power grid and IR drop
----------------------

The block's supply pins are its M9 straps, 1.6 um wide at a 20 um pitch (18 shapes of VDD and 19 of VSS). Over the strip a second set of M8 straps halves the M8 pitch, because each SRAM pair draws its current beside a single bump column. Inside the block the static drop is limited to 3% per rail, shared as 2% for the top's grid and 1% for each tile's, and the drop of the chip's grid up to the block's pins comes on top of it.

The block's figures assume the chip's micro-bumps as a 40 um array over the M9 straps, in x and y from the block's origin:

* VDD columns every 40 um from x = 7.68 um, and VSS columns every 40 um from x = 25.08 um, between them,
* bump rows every 40 um from y = 20 um, each bump about 16 um across and centred on its strap.

The IR check takes each bump as three feed points along its strap, 6 um apart.

The chip's grid must feed every M9 strap of the block at least as densely as that array, and hold its own drop to what the chip's budget leaves above the block's 3%. The two SRAM pairs stand under the VDD columns at x = 7.68 and 327.68 um, and a feed that leaves either column out, or moves it away from its pair, raises the drop at the SRAMs above the figures below. The block has no VDD strap at x = 367.68 um and needs no bump there. Release 1.1's figures also counted a VDD column at x = 347.68 um and a VSS column at x = 365.08 um, which overlap the array's bumps. Releases 1.2 to 1.4 need neither, and their figures do not count them.

Each drop is in percent of the supply of its corner. The sign-off command's IR check runs at SS (0.63 V), the specification's corner.

=============  =====================================  ========================================  =====================================================
Run            Level, feed and corner                 Drop                                      Worst place
=============  =====================================  ========================================  =====================================================
Top sign-off   Top, the bump array above, SS          1.82% VDD, 1.44% VSS                      SRAM 3 (VDD), SRAM 2 (VSS)
Power corners  Top, the bump array above, TT          1.49% VDD, 1.27% VSS                      ---
Power corners  Top, the bump array above, FF          1.50% VDD, 1.31% VSS                      ---
Tile sign-off  Tile, its own grid at its M6 pins, SS  0.31%                                     ---
=============  =====================================  ========================================  =====================================================

Both levels stay within their shares, and the worst figures of the two levels at SS added, 2.13%, stay within the specification's 3%. The drop is computed from the power above, so it is an estimate in the same respects.

Spare cells
-----------

Both levels hold spare cells for later changes in metal alone: 243 in each tile in nine clusters and 399 in the top's strip in 20 clusters (Biela-IRC floorplan, section Spare cells). They stand in the hand-off netlists and GDS like any other cell, named ``spare_<cluster>_<kind>_<n>``. Their inputs are on a tie-low net of their cluster, the outputs of the combinational spares are open, and the spare flops sit on the scan chains and on the ungated branch of ``clk`` (the top's ``reg`` cluster on ``clk_reg``). The combinational spares and the tie cells carry ``dont_touch`` in the layout databases. A chip-level flow must keep them, and must not remove cells with open outputs from the block's netlist. Timing, power, the clock figures and the scan chains above count them.

The release commits a digest of each level's base layers in ``eco/base/``. A metal-only change to this release rebuilds it from the release's sources and holds the rebuilt layout to that digest (``make check-base-digest``) before it changes anything, so that the change fits the masks that were released.

Release 1.5
-----------

For firmware, release 1.5 changes two things in STATUS (Biela-IRC interface, section Registers). Busy (bit 0) now stays 1 for a matrix until its SINR beat is accepted. In release 1.4 a read in the one cycle before a lone matrix's SINR beat was offered could return 0x00, so a driver that polled for idle and then read the flags and DONE_COUNT could miss the last matrix. Bit 7 is new: channel framing, sticky and W1C, set with bit 6 when a matrix's channel packet was misframed, so that a channel framing error can be told from a covariance one. It reads 0 in release 1.4, and a clear that writes back what it read also clears it. Every other bit and register is as in release 1.4.

The tile is unchanged, so ``irc_tile``'s GDS, LEF, Liberty views, netlist and parasitics are release 1.4's. The top is a new layout on release 1.4's floorplan, pins, power grid and bump array, so every one of its masks and views is new, and its spare cells are all free again.

Estimates and checks left out
-----------------------------

The following figures are estimates, and these checks were not made or were made only in part.

================================  =========================================================================================
Item                              What rests on an estimate or was left out
================================  =========================================================================================
SRAM timing                       Typical-only Liberty view, derated by 10% each way in place of 5%. Every path that touches an SRAM, and the SRAM clock arrivals, are estimates
SRAM layout                       None. DRC and LVS take the SRAM as its LEF pins, and the chip must place a memory of the same outline and pins
SRAM power                        Typical Liberty only, so the block's power and IR drop are estimates
Top timing                        Timed on the tile's Liberty views, not flat. In the release run of 1.5, flat timing in OpenSTA agreed with the views within 3.50 ps on every slack, in both modes and at every corner, against the specification's 10 ps. Shift mode is timed there with ``scan_en`` free, so that the tiles' clock gates pass the clock (run record Flat timing against the tile's views)
Timer agreement                   Flat timing and the latency check run in OpenSTA, as sign-off does, and the flow's own timer runs with its joint-inputs setting off (tools page, section Which timer)
RC corners                        One set of RC rules serves the slow and the fast corner
DRC                               The deck runs on 326 of the top's 1,628 windows and 36 of the tile's 81. Markers in rules that stock ASAP7 blocks break too are not judged
LVS                               ASAP7 has no LVS deck. The metal and vias of the GDS are traced to the cells' pins, no device is extracted, and the top's check does not look inside the tiles
Antennas                          The kit has no antenna rules, so none were checked
Power                             No glitch power. Each tile counted at one copy's figure. TT and FF come from the top's run with the tile's power of that corner given in a generated copy of its configuration
Equivalence                       Made with ``scan_en`` at 0 and the scan outputs not compared. 246 of the top's 33,401 compare points and 231 of the tile's 11,487 rest on random simulation, not proof, all of them registers of significand products. Against release 1.2's RTL, the pivot unit and the whole loader were not proved and rest on simulation, and the reciprocal of release 1.4 is proved equal to release 1.3's (run record Equivalence of release 1.3's RTL with release 1.2). The spare flops are registers that the RTL does not hold, and they feed only the scan chains, which are compared with ``scan_en`` at 0
Clock crossings                   Structure only. Shift mode was not searched
Routing                           Nets with a wider rule are held to the LEF spacing, not to their own rule's. The top's global routes end with no edge over capacity, and detailed routing with no violation
Fanout                            Limited by neither Liberty nor the SDC
Scan                              Shift only, no test patterns
Floorplan review                  The SRAM pairs had the same review as the plan (Biela-IRC design review, section Review of the SRAM pairs). The east pair's place and the rows kept empty east of it are fixes of that review
IR corners                        The sign-off command's IR check runs at SS. TT and FF come from runs of the power and IR checks alone (Power corners)
================================  =========================================================================================

Status
------

The pending list is empty, and release 1.5 is signed off: its release run gave SIGNOFF PASS at both levels, and every step of our own passed.

=============  ===============================  ===========================================================
Run            Verdict                          Note
=============  ===============================  ===========================================================
Tile sign-off  SIGNOFF PASS, 29 checks          setup +20.8 ps, hold +6.1 ps, IR 0.31% at SS, 6 of 6 release
                                                faults caught
Top sign-off   SIGNOFF PASS, 31 checks          setup +131.6 ps, hold +8.1 ps, IR 1.82% at SS, mutants 28
                                                of 30 and 20 of 20, coverage 99.1% of lines and 99.2% of
                                                branches, 4 of 4 release faults caught
Release run    19 of 19 steps passed            flat timing within 3.50 ps in both modes at every corner,
                                                spare checks, STATUS benches and base digests passed
=============  ===============================  ===========================================================

Biela-IRC releases, section Release 1.5, says what changed since release 1.4.
