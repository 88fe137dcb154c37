Biela-IRC constraints
=====================

Each level has one SDC for each mode, in ``constraints/``: ``func`` at the compute clock and ``shift`` with every clock at 10 ns. Times are in ps and loads in fF, as in the ASAP7 libraries. Every port delay counts from the mean clock arrival at the level's registers (``at_mean_arrival``), so a budget stays the same share of the cycle once the clock tree is built. Both levels set 5% derates, early and late, and a setup and hold uncertainty of 35 ps and 8 ps.

Top budgets
-----------

The top's stream, weight and register budgets are the specification's. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.

==========================  ======  =========  ==================  ==================
Ports                       Mode    Clock      Input (max / min)   Output (max / min)
==========================  ======  =========  ==================  ==================
``cov_*``                   func    clk        470 / 0             470 / 0
``chan_*``                  func    clk        530 / 0             530 / 0
``wgt_*``                   func    clk        590 / 0             590 / 0
``reg_*``                   func    clk_reg    2250 / 0            2250 / 0
``scan_in``                 func    clk        100 / 0             ---
``scan_out``                func    clk        ---                 588 / 0
``scan_in``, ``scan_out``   shift   see below  4000 / 0            4000 / 0
other ports                 shift   as func    4000 / 0            4000 / 0
==========================  ======  =========  ==================  ==================

In shift mode, chains 0 to 15 are timed on ``clk`` and chain 16 on ``clk_reg``. The scan ports in functional mode and the stream and register ports in shift mode carry no data, and their budgets only keep the paths at the ports bounded. ``scan_in`` gets 100 ps in functional mode, not half the period, because the scan controller holds it steady while ``scan_en`` is 0. It reaches only scan-data pins, at the tops of the stacks about 400 um from the south edge, and with 588 ps that route alone missed the clock.

Port reference
--------------

``at_mean_arrival`` returns the clock pin of one register, the one whose clock arrival lies nearest the mean arrival of the level's registers on that clock, and every port delay of the top counts from that pin. Sign-off times the top with the tile's Liberty views, in which a tile is a cell with timing arcs and holds no register. There the mean is taken over the top's own registers, and that is the reference of the top's budgets. It is the reference that any other timing of the top must use as well.

A flat session of the top also sees the registers of the 16 tiles, which are most of the design and are clocked earlier than the top's own at SS. Left to itself, ``at_mean_arrival`` would pick a tile register there (``u_tile_s1_l1/u_elements.g_element[10].value[25]$_DFF_P_`` at SS), and every port path would move by the difference of the two means:

======  =================================  =================================
Corner  Mean ``clk`` arrival, top's own    Mean ``clk`` arrival, with tiles
======  =================================  =================================
SS      537.4 ps                           501.7 ps
TT      382.5 ps                           372.3 ps
FF      295.1 ps                           299.7 ps
======  =================================  =================================

The tiles hold no ``clk_reg`` register, so that clock's reference is the same either way. At SS the shift moved the hold slack of ``wgt_tready`` from 45.6 ps on the views to 19.0 ps flat, and the paths from ``scan_in`` into level 3 by up to 27.7 ps (run record Flat timing against the tile's views).

The committed SDCs keep calling ``at_mean_arrival``, so sign-off and the model session of the flat timing read them as they stand. The model session then asks ``at_mean_arrival`` again for each clock that the SDC names, and writes the pin into its report. The flat session of the same mode and corner reads a copy of the SDC in which each ``[at_mean_arrival CLOCK]`` is replaced by ``[list -clock CLOCK -reference_pin [get_pins PIN]]`` with that pin. It fails if the model report gives no pin for a clock, if a pin matches nothing in the flat design, or if a call is left unreplaced or a replacement finds no call. The comparison fails where the two reports name different pins. The pins picked on the routed top are the following, the same in both modes:

======  ==============================================  ==============================================
Corner  ``clk``                                         ``clk_reg``
======  ==============================================  ==============================================
SS      ``u_weight_out.h_low[127]$_DFFE_PP_``           ``u_regs.u_frontend.reg_rdata[22]$_DFFE_PP_``
TT      ``g_stack[3].u_launch.assembly[96]$_DFFE_PP_``  ``u_regs.u_frontend.cross_wdata[7]$_DFFE_PP_``
FF      ``u_weight_out.entry[369]$_DFFE_PP_``           ``u_regs.u_frontend.cross_addr[1]$_DFFE_PP_``
======  ==============================================  ==============================================

The tile is timed alone, so its own reference is the mean of its own registers and needs no such step.

Tile budgets
------------

The tile's budgets follow from the way the tiles of a stack are joined. We use T = 1176 ps, and T - 35 = 1141 ps is what a path between registers may take.

Broadcast and scan. ``bc_in`` goes straight into the tile's input register, and ``bc_out`` leaves straight from it, so the bus runs from a register in one tile to a register in the tile above. The scan chains pass between tiles in the same way. If the launching tile takes x from its register to its pin and the receiving tile takes y from its pin to its register, the path needs x + c + y + s <= 1141 ps, where c is the channel wire and s the difference of the two tiles' mean clock arrivals. We give each side half the period:

============================  =============  ==========================================
Port                          Budget         The tile keeps
============================  =============  ==========================================
``bc_in_*``, ``scan_in``      588 ps input   553 ps from the pin to the register
``bc_out_*``, ``scan_out``    588 ps output  553 ps from the register to the pin
============================  =============  ==========================================

Two tiles that each use their whole share take 1106 ps, which leaves 35 ps for c and s. A channel is at most 10 um of M5, a few ps, and the tile pins are fed by balanced branches of the top's H-tree.

Return. ``rt_out`` is the OR of the tile's own return port register and ``rt_in``, with no gate in the two-cell tile, and a value returned at level 3 reaches the top's return register in the same cycle through the three tiles below it. We split that cycle as follows, at SS:

============================================================  =======  ====================================================
Part of the path from level 3 to the top's return register    Budget   Measured before the split (routed tile and top)
============================================================  =======  ====================================================
Return register's clock pin to ``rt_out`` (x)                 240 ps   294 ps
Three passes from ``rt_in`` to ``rt_out`` (3 f)               495 ps   3 x 155 ps in the tile's own timing, 3 x 118 in the top
Four channels (4 c)                                           40 ps    a few ps each
Top's clock difference to the tiles' registers (s)            45 ps    41 ps
From the level 0 pin to the top's return register (y)         290 ps   281 ps, setup included
Margin (m)                                                    31 ps
Total                                                         1141 ps
============================================================  =======  ====================================================

The measured column comes from the routed tile and top of the previous tile run, in which the return port register was a weak scan flop (160 ps from clock to output at SS) followed by an inverter, the OR, a hold buffer and the output buffer. The earlier split gave that share 150 ps, which no flop at SS meets with those stages, and left it bounded only by the output delay.

``rt_in`` arrives latest at level 0, after x + 2f + 3c = 600 ps, and ``rt_out`` has c + y + s + m = 376 ps of its cycle left outside. A tile's pass from ``rt_in`` to ``rt_out`` then has 1141 - 600 - 376 = 165 ps, which is f, so three tiles that each meet their budgets, channels within 10 ps and a top that meets y and s close the cycle with 31 ps to spare. The output delay alone would bound the path from the return registers to ``rt_out`` only to 765 ps, so the tile's constraints bound it to x with ``set_max_delay`` (616 ps with ``-ignore_clock_latency``, which counts from the register's clock pin and still subtracts the 376 ps output delay). The bound covers the return port register, the valid bit and the saturation bit, which are the only registers with a path to ``rt_out``. It only tightens the check. The tile's sign-off shows x and f as the slack of these two checks, and the top's sign-off times the whole path on the tile's views, so its slack on the return bus shows y, s and the margin together.

Reset and position. ``rst_n`` comes from the reset pipeline register in the control strip, which can lie up to about 330 um below a tile, so it takes 700 ps and the tile keeps 441 ps to its own reset register. ``pos_stack`` and ``pos_level`` are tied to constants at the top, a different pair for each tile, and never switch. We bound paths from them to one period with ``set_max_delay`` and drop hold, and the sign-off configuration lists them as a static crossing.

Hold. Inputs have a minimum delay of 0 and outputs of -20 ps, so a tile holds its outputs at least 28 ps past its mean clock arrival. Between two tiles that covers 20 ps of difference in their mean arrivals.

``rt_in`` is the exception, with a minimum delay of 8 ps. It comes from the ``rt_out`` of the tile above, which changes at least 28 ps after that tile's mean arrival, so with 20 ps between the two means it changes at least 8 ps after ours. The pass from ``rt_in`` to ``rt_out`` needs this. With a minimum of 0 its hold check asks for 28 ps at FF and its setup check allows 161 ps at SS, and the 5% derates on the reference register's clock add about 19 ps to the first and take about 36 ps from the second, which leaves too narrow a window for 96 wires. The first routed tile missed hold at FF on ``rt_out`` by up to 8 ps, with 11 ps of setup slack at SS on the same pass.

Shift mode keeps the same shares of its 10 ns period: 5000 ps each way on the broadcast bus and the chains, 5102 ps on ``rt_in``, 3197 ps on ``rt_out`` and 5952 ps on ``rst_n``. The bound on the return registers is left out there, because the return bus carries nothing while the chains shift.

Exceptions
----------

=========================  ========================================================  ============  ====================================================================================
Level and mode             Exception                                                 Bound         Reason
=========================  ========================================================  ============  ====================================================================================
tile and top, func         ``set_case_analysis 0`` on ``scan_en``                    ---           ``scan_en`` is low in functional operation
tile and top, shift        ``set_case_analysis 1`` on ``scan_en``                    ---           Shift mode holds ``scan_en`` high, so every flop loads its scan input and every clock gate is open
tile, both modes           ``set_max_delay -ignore_clock_latency`` and               one period    Tied to constants at the top, so no path from them switches; the bound only keeps them timed
                           ``set_false_path -hold`` from ``pos_*``
tile, func                 ``set_max_delay -ignore_clock_latency`` from the return   616 ps        Bounds the return registers' share of the return cycle to 240 ps after the 376 ps output delay, which alone would allow 765 ps. It tightens the check
                           registers to ``rt_out``
top, func                  ``set_max_delay -ignore_clock_latency`` and               1176 ps,      ``rst_n`` and ``rst_reg_n`` are asynchronous at the pins and meet a two-flop synchronizer in their own domain; hold has no meaning for an asynchronous edge
                           ``set_false_path -hold`` from ``rst_n``, ``rst_reg_n``    5000 ps
top, func                  the same pair from every ``clk_reg`` register to every    1176 ps       These paths end on a synchronizer's first stage (request, acknowledge) or on a word (address, write data, read data) that the far side takes only after the synchronized handshake has changed, and that stays steady until it returns. The bound lands a word well before the synchronizer passes its handshake, and the handshake covers hold
                           ``clk`` register, and back
top, shift                 the same three pairs                                      10000 ps      As in functional mode
top, both modes            ``set_timing_derate`` of 0.90 and 1.10 on the cells of    ---           The SRAM model has a typical view only, so it takes 10% each way in place of 5%
                           ``fakeregfile_128x64``
=========================  ========================================================  ============  ====================================================================================

The flow reads the functional SDCs with ``SCAN_ENABLE_TIMED=1``. The case analysis on ``scan_en`` is then left out, so that placement and repair also see the shift paths, and hold repair covers them at the fast corner. In the tile ``scan_en`` then gets an input delay of half the period on ``clk``. In the top it gets a maximum delay of 1176 ps from the pin with no clock, because it reaches the flops of both clocks. Sign-off reads each mode's SDC as it stands.

Hold repair margin
------------------

The flow repairs hold after the clock tree and again after global routing, and it brings every hold check at FF up to ``HOLD_SLACK_MARGIN``. The specification's 8 ps hold uncertainty is already inside each of those checks, so the margin only has to cover what the flow cannot see when it repairs. Two things are left. The first is the change from the global routes to the extracted, routed layout that sign-off times. The second is the difference between the top on the tile's views and the same paths timed flat, which the flat timing check allows up to the specification's 10 ps and which sign-off of the top does not see.

We measured the first on every build that has both the flow's log and a sign-off run (hold at FF, functional mode).:

=================================  =====  ======  ===================================  ==================  ==========
Build                              Level  Margin  Flow after repair at global route    Sign-off            Loss
=================================  =====  ======  ===================================  ==================  ==========
release 1.2, second start          top    13 ps   13.0 ps                              11.3 ps             1.7 ps
release 1.2 release run            top    16 ps   16.0 ps                              14.2 ps             1.8 ps
release 1.2 release run            tile   15 ps   9.2 ps                               10.2 ps             none
release 1.2 with a 10 ps margin    top    10 ps   10.2 ps                              9.7 ps              0.5 ps
release 1.2 with a 10 ps margin    tile   10 ps   8.5 ps                               6.8 ps              1.7 ps
release 1.2 with an 8 ps margin    top    8 ps    8.1 ps                               8.1 ps              none
release 1.2 with an 8 ps margin    tile   8 ps    7.7 ps                               5.8 ps              1.9 ps
release 1.3                        top    8 ps    8.0 ps                               7.0 ps              1.0 ps
release 1.3                        tile   8 ps    8.0 ps                               8.0 ps              none
=================================  =====  ======  ===================================  ==================  ==========

The tile's repair stops short of its margin on a few paths where hold buffers would cost setup, so its flow figure lies below the margin. The largest loss was 1.9 ps, in a trial of the margin that this gives. The largest hold difference between the top on the views and flat timing was 4.0 ps in the release run of 1.2, on the return bus at FF (run record Flat timing against the tile's views). With 2 ps for the spread between builds, the margin is 1.9 + 4.0 + 2 = 7.9 ps, and both levels repair to 8 ps. A sign-off hold slack of about 6 ps then leaves flat timing positive as well.

Release 1.2 repaired the top to 16 ps and the tile to 15 ps. The 16 ps put hold buffers on the stream and ``wgt_tready`` port paths, which were then the top's worst setup paths. The tile's end repair (``HOLD_END_MARGIN``, the delay cells on the return bus) uses the same 8 ps.

Setup repair margin
-------------------

The top's flow repairs setup after placement and again once the clock tree is built, and it stops as soon as every path meets the clock. Paths that meet it are left as placement made them, so the top's margin at sign-off follows the placement. Release 1.3 came out at +97.0 ps, and the first builds with the spare cells, whose fixed clusters move the placement around them, came out much lower with the same repair. Release 1.4 keeps release 1.3's margin to within 5 ps, so the top repairs setup to ``TOP_SETUP_MARGIN`` in both places, and hold afterwards. Hold repair keeps every setup slack above zero, and the hold paths (ports, SRAM inputs, the return bus) are not the long arithmetic paths that the margin lifts.

The margin has to cover what the slack loses between the repair after the clock tree and sign-off. We measured it on the builds that have both figures (setup at SS, functional mode):

.. list-table::
   :header-rows: 1

   * - Build
     - Margin
     - After the tree
     - Global routes
     - Final, flow
     - Sign-off
     - Worst path at sign-off
   * - Release 1.3 release run
     - none
     - 31.4 ps
     - 86.0 ps
     - 88.5 ps
     - 97.0 ps
     - SINR lane
   * - Spares, release 1.3's reciprocal
     - none
     - ---
     - ---
     - 58.8 ps
     - 67.6 ps
     - reciprocal's remainder check
   * - Spares, release 1.4's reciprocal
     - none
     - 37.7 ps
     - 27.9 ps
     - 33.6 ps
     - not run
     - weight lane (flow)
   * - Spares, release 1.4's reciprocal
     - 110 ps
     - 140.0 ps
     - 112.0 ps
     - 127.6 ps
     - 128.5 ps
     - ``chan_tlast`` into its skid register

With the margin, the slack fell by 11.5 ps from the repair after the tree to sign-off, and by 28 ps on the global routes' estimate, which the detailed routes gave back. To keep release 1.3's +97.0 ps within 5 ps, sign-off must read at least 92.0 ps, so the margin must be at least 92.0 + 11.5 = 103.5 ps, and the top takes 110 ps. It costs little. The top's SLVT share is 10.1% against 11.3% in release 1.3, and it has 53,828 routed cells against 53,317, 399 of them spares. The tile keeps its repair at zero, because its setup stayed within 5 ps of release 1.3's (+20.8 against +24.4 ps) and its worst paths are on the return bus, whose bound is set in the table of exceptions above.
