Flat timing against the tile's views
====================================

``make flat-timing`` times the top in each mode (func, shift) and at each corner (SS, TT, FF), one OpenSTA session each, in two ways. The model session reads the top's netlist with the tile's Liberty view of that corner, as sign-off does. The flat session reads the top's netlist and the tile's routed netlist, links the top, and reads the top's parasitics and the tile's routed SPEF once for each of the 16 instances (``read_spef -path``). Both read the top's SDC of the mode with the clock tree built and propagated, and both count the port budgets from the same register (constraints page, section Port reference). ``scripts/flat_timing.tcl`` writes a report for each session, and ``scripts/flat_compare.py`` compares the two reports of each mode and corner against the specification's 10 ps.

What the comparison covers
--------------------------

Every path that crosses a tile pin is compared twice, once at the pin and once at its endpoint. The clock pins of the tiles are left out, because the top's clock tree is timed by the latency check (run record Clock insertion delay and skew over the whole block).

==========================  ======================================================================  =============================
Figure                      What is compared                                                        Checks
==========================  ======================================================================  =============================
Worst slack at a tile pin   The worst slack of the paths through the pin, by the edge at the pin    setup and hold, rise and fall
Worst slack at an endpoint  For each tile pin, the worst slack at each endpoint reached through it  setup and hold
Whole design                The worst setup and hold slack of each view, printed only               ---
==========================  ======================================================================  =============================

On the view a tile input is itself the endpoint of every path into the tile, since its setup and hold arcs stand for all the registers behind it. Flat, a path that ends inside a tile is therefore filed under the tile input at which it last entered, and the flat figure for that endpoint is the worst over the tile's registers behind that input. Both views then list the same 14,272 pairs of tile pin and endpoint in every run. An endpoint outside the tiles (a register, an SRAM pin or an output port of the top) keeps its own name. The comparison fails on a slack that differs by more than 10 ps, on a pin or endpoint that is timed in one view only, on reports that name different reference registers, on a report that is missing, cut short or unreadable, and on a level that is not routed.

The per-pin figure does not bound the per-endpoint ones. Where one pin leads to several endpoints, only the worst of them shows at the pin, and the others can differ more.

The comparison does not cover:

- paths that cross no tile pin, such as the top's own paths and its port paths into the control strip, which sign-off times on the views,
- the slack of each register inside a tile beyond the worst one behind its input, because the view holds one check for each input and the tile's own sign-off times the rest,
- the two edges of an endpoint apart (the per-pin figure keeps them apart),
- the 5% OCV as sign-off applies it with its own extraction. Both sessions read the flow's parasitics and the derates of the SDC.

Results of release 1.4
----------------------

``make flat-timing`` ran on a routed build of 60ef910 whose DEFs equal the release run's at both levels byte for byte, before the release run, and passed in both modes and at every corner. Every one of the 33,280 slacks of each run was timed in both views, and none differed by more than 4.18 ps. The largest differences are on the return bus, hold into the top at SS, as in earlier releases.

=====================  ================  ==================================================
Mode, corner           Largest (ps)      Worst setup and hold, flat and on the views (ps)
=====================  ================  ==================================================
func, SS               4.18              setup 25.36 and 127.57, hold 16.11 and 21.64
func, TT               3.92              setup 277.54 and 277.54, hold 9.94 and 13.23
func, FF               3.50              setup 333.09 and 333.09, hold 6.12 and 8.41
shift, SS              4.18              setup 5414.22 and 5414.27, hold 16.11 and 21.64
shift, TT              3.92              setup 5593.79 and 5593.84, hold 9.94 and 13.23
shift, FF              3.50              setup 5690.21 and 5690.28, hold 6.12 and 8.41
=====================  ================  ==================================================

The whole-design figures are printed only. Flat, they hold the tile's own paths, whose worst setup at SS is the return bus inside each tile (the tile's sign-off reads +20.8 ps there), and the views hold the top's paths alone.

Results of release 1.3
----------------------

The release run of 1.3 (commit dfe053a) agreed with the views within 3.02 ps on every compared slack, in both modes and at every corner, and passed in functional mode. It failed in shift mode, because 28 endpoints behind the tile pin ``scan_in[3]`` were timed on the views and not flat (56 slacks, setup and hold):

.. code-block:: text

   shift slow: 9568 tile pins, 33168 slacks compared, top routed, worst setup flat 5348.88 model 5323.75, worst hold flat 15.19 model 15.19 (ps)
     largest difference 2.42 ps, 0 over 10 ps
     14272 endpoints through tile pins on the view, 14244 flat, 28488 slacks compared, 0 over 10 ps, 56 timed in one view only
   flat_compare: FAIL: shift slow: tile pins or endpoints whose slack differs by more than 10 ps or is timed in one view only

Release 1.3's tile starts its scan chain 3 on ``g_sum_delay.delay_stage[95]``, a delay register of the return pass behind a clock gate. Shift mode holds ``scan_en``, the gate's test enable, at 1, and OpenSTA passes no rising edge through a clock gate whose enable is held at 1, so the flat session left that register untimed. The tile's view was written with ``scan_en`` free and keeps the arc, so the model session timed it. Release 1.2's chains started on ungated registers. Both sessions now time shift mode with ``scan_en`` free (``scripts/flat_timing.tcl``, commit aed09ca), which lets the gates pass the clock and adds the functional paths to the shift paths in both views.

On the release run's build, the fixed sessions in shift mode at SS and TT compared all 14,272 endpoints in both views, with no slack timed in one view only and the same largest differences (2.42 and 2.81 ps). The flat session at FF was ended by the machine's memory limit while three sessions and a release run shared it, and was not repeated there. The release run of aed09ca ran the whole check on a clean build and passed in both modes and at every corner, with every endpoint timed in both views and no slack more than 3.02 ps apart.

Results of release 1.2
----------------------

The release run of 1.2 (commit b8bac3a) ran the check as a step of ``make signoff``, with the sign-off figures of that run's top beside the sessions'. All figures are in ps.

========  ===========  ==========  ==============  ==========  =========  =============
Run       Setup model  Setup flat  Setup sign-off  Hold model  Hold flat  Hold sign-off
========  ===========  ==========  ==============  ==========  =========  =============
func SS   41.29        21.56       47.3            28.30       28.30      28.1
func TT   222.17       222.17      221.8           21.74       21.74      21.8
func FF   287.15       287.15      285.8           14.24       13.88      14.2
shift SS  5335.28      5335.35     5342.4          28.30       28.30      28.1
shift TT  5545.65      5545.65     5553.8          21.74       21.74      21.8
shift FF  5642.81      5642.81     5648.5          14.24       14.24      14.2
========  ===========  ==========  ==============  ==========  =========  =============

The largest differences, flat against model, in ps:

========  ===============  ============  ===========  ==============
Run       Broadcast bc_*   Return rt_*   ``scan_in``  Other
========  ===============  ============  ===========  ==============
func SS   1.83             3.33          0.57         0.68
func TT   1.65             3.49          0.49         0.50
func FF   1.24             4.00          0.23         0.37
shift SS  1.83             3.33          0.57         0.68
shift TT  1.65             3.49          0.49         0.50
shift FF  1.24             4.00          0.23         0.37
========  ===============  ============  ===========  ==============

The check passed in every mode and at every corner. The broadcast bus differs by at most 1.83 ps and the return bus by at most 4.00 ps (hold at FF), against 2.60 ps in the second start, whose top had no added port buffers and a hold margin of 13 ps.

The first release run of 1.2 (commit c05e582) ran the check as a step of ``make signoff`` on its own clean build, with the tile's input buffers beside their pins and its views timed with the flow's timer settings. It passed in every mode and at every corner, in 58 min with one pair of sessions at a time. The sign-off figures beside the sessions' are that run's top sign-off, setup at SS and hold at FF.

========  ===========  ==========  ==============  ==========  =========  =============
Run       Setup model  Setup flat  Setup sign-off  Hold model  Hold flat  Hold sign-off
========  ===========  ==========  ==============  ==========  =========  =============
func SS   20.57        20.57       28.0            24.29       24.29      ---
func TT   203.20       203.20      ---             17.02       17.02      ---
func FF   280.94       280.94      ---             9.30        9.30       11.3
shift SS  5302.04      5302.11     ---             24.29       24.29      ---
shift TT  5523.70      5523.83     ---             17.02       17.02      ---
shift FF  5650.03      5650.03     ---             9.30        9.30       ---
========  ===========  ==========  ==============  ==========  =========  =============

The largest differences, flat against model, in ps:

========  ===============  ============  ===========  ==============
Run       Broadcast bc_*   Return rt_*   ``scan_in``  Other
========  ===============  ============  ===========  ==============
func SS   1.83             2.60          0.57         0.57
func TT   1.65             2.44          0.49         0.50
func FF   1.24             2.17          0.23         0.28
shift SS  1.83             2.60          0.57         0.57
shift TT  1.65             2.44          0.49         0.50
shift FF  1.25             2.17          0.23         0.28
========  ===============  ============  ===========  ==============

With the input buffers beside their pins and the views timed with the flow's timer settings, the broadcast bus's difference fell from 7.30 to 1.83 ps at SS, and the return bus's from 8.88 to 2.60 ps, on the same check in OpenSTA (run record The tile's edge input buffers). Both sessions' worst setup at SS, +20.57 ps, lies in the top and is 7.4 ps below sign-off, which times with its own extraction and OCV.

Results in OpenSTA on release 1.1
---------------------------------

We ran ``make flat-timing`` on a build of commit 638a647, which has the same RTL, constraints and flow as the release run of 1.1 (commit c2255fb), with both levels routed and the tile's views written by that build. The check passed in every mode and at every corner. The sign-off figures beside the sessions' are the top's release run of 1.1 (``runs/signoff.csv``), which gives setup at SS and hold at FF only. The model session's worst setup at SS, +43.6 ps, is also what the views check gave on the release run's own build.

========  ===========  ==========  ===============  ==========  =========  ==============
Run       Setup model  Setup flat  Setup sign-off   Hold model  Hold flat  Hold sign-off
========  ===========  ==========  ===============  ==========  =========  ==============
func SS   43.6         19.4        53.2             24.4        24.4       ---
func TT   226.9        226.9       ---              17.3        17.3       ---
func FF   293.6        293.6       ---              10.3        10.3       10.0
shift SS  5313.8       5314.0      ---              24.4        24.4       ---
shift TT  5534.2       5534.4      ---              17.3        17.3       ---
shift FF  5656.9       5657.0      ---              10.3        10.3       ---
========  ===========  ==========  ===============  ==========  =========  ==============

The release run records one setup figure (SS) and one hold figure (FF) for the top, and we set them in the functional rows. All figures are in ps. The model session, which reads the top as sign-off does, is 9.6 ps below sign-off's setup and 0.3 ps above its hold. Sign-off uses its own extraction and OCV, which the sessions don't, and the router's timer was 104.1 ps below.

The flat session's worst setup at SS, +19.4 ps, lies inside a tile (the tile's own sign-off gives +19.4 ps), where the model session can't see. Every other worst slack is the same in both sessions to 0.2 ps. The largest differences, flat minus model, in ps:

========  ===============  ============  ===========  ==============
Run       Broadcast bc_*   Return rt_*   ``scan_in``  Other
========  ===============  ============  ===========  ==============
func SS   +7.30            +8.88         +0.59        +0.59
func TT   +6.49            +7.51         +0.33        +0.45
func FF   +5.26            +5.76         +0.27        +0.40
shift SS  +7.30            +8.88         +0.59        +0.59
shift TT  +6.49            +7.51         +0.33        +0.45
shift FF  +5.27            +5.76         +0.27        +0.40
========  ===============  ============  ===========  ==============

In every run the broadcast bus differs most at the setup slack of a falling ``bc_out_data[44]`` (``u_tile_s3_l0`` at SS and FF, ``u_tile_s0_l2`` or ``u_tile_s1_l0`` at TT), and the return bus at the setup slack of ``u_tile_s1_l0/rt_in_data[35]``. In the functional mode at FF the return bus's 5.76 ps also shows at the endpoint ``u_tile_s1_l0/rt_in_data[67]``. The other pins that differ most are the ends of the scan chains (``scan_out``). Flat is the larger slack in every one of these, so the view is the pessimistic side.

Every run compares 33,280 slacks at 9568 tile pins and 28,544 slacks at 14,272 pairs of tile pin and endpoint, the same counts as before the move. The return bus differs most, by up to 8.88 ps at SS, and the broadcast bus by up to 7.30 ps.

Moving the sessions to OpenSTA
------------------------------

The router's timer, in which both sessions ran until now, adds a delay by default where a gate's inputs switch together (tools page, section Which timer). Its worst setup at SS in the functional mode was -50.9 ps on the model session, where OpenSTA gives +43.6 ps on the same files. Both views shared that error, so the comparison still held, but their absolute slacks could not be set beside sign-off's.

Three things changed with the move.

Parasitics. The sessions read the top's SPEF a second time after the SDC, because the router's timer timed the SDC's port loads wrongly until then. OpenSTA times them the same in either order (the slack at four output ports and the worst slacks of the model session came out exactly the same), and in the flat session the second read did harm. Each tile's SPEF joins the top's on every net through a tile pin, and the second read of the top's SPEF dropped the tiles' part again, which left 5342 drivers partly unannotated and moved the worst flat hold from 24.4 to 7.0 ps. The top's SPEF is now read once, before the tiles', and the SDC after both.

Path queries. One ``find_timing_paths -through`` took about 55 ms on the model session and 0.4 to 0.6 s flat, almost whatever the number of pins, and there are two per pin. With one query a pin the model session alone took 18 min 11 s. The pins are now asked for in groups. A pin joins a group only when its fanout cone shares no pin with the cone of any pin already in it, so each endpoint that a group's query returns is reached through exactly one pin of the group and its path is that pin's worst. OpenSTA's fanout search stops at a pin with a timing check, and a tile input on the view has both a check and arcs to ``rt_out``, so the search is carried on through such pins. On the model session at SS the endpoint lines came out the same as with one query a pin, in 1 min 3 s with 64 groups (1 min 21 s once each edge is asked for apart, below). The flat session needs 56 groups.

Pin figures. They came from OpenSTA's pin slack properties, which are not the worst slack of the paths through the pin. At SS the hold properties at the far side of ``bc_in_drain`` and ``bc_in_valid`` were up to 42.4 ps above the worst path through them, while their endpoints agreed within 0.7 ps, and the model session's own hold properties differed from its paths at 76 pins. The pin figures now come from the same queries as the endpoints, one query for each edge at the pin, so both sessions count them in the same way.

Runtime and memory
------------------

A model session takes about 1.5 min and 1.6 GB, a flat session about 10 min and 11 GB on 4 threads, most of it reading the parasitics and the one timing of the whole design. The six pairs run ``FLAT_JOBS`` at a time (default 2), each pair's model session first, because the flat session takes its port reference from the model report. We measured with ``/usr/bin/time -v`` and with a sampler of the sessions' resident memory every 5 s. Other users' jobs shared the 15 cores throughout.

==========================================================  ==============  ==================================
Run                                                         Wall time       Peak memory
==========================================================  ==============  ==================================
Model session, func SS, one query a pin (before)            18 min 11 s     1.6 GB
Model session, func SS, in groups                           1 min 21 s      1.6 GB
Flat session, func SS, alone                                11 min 6 s      11.9 GB
``make flat-timing``, ``FLAT_JOBS=2``, ``FLAT_THREADS=4``   30 min 27 s     22.1 GB (11.1 GB in one session)
==========================================================  ==============  ==================================

The three rounds of two pairs took 11 min 3 s, 9 min 27 s and 9 min 40 s, where the whole check took 182 s in the router's timer in the release run of 1.1. ``FLAT_JOBS=1`` would hold about 11 GB for about an hour, and ``FLAT_JOBS=6`` would need about 70 GB, more than the machine has. Neither was run. In the release run the check shares its lane with the latency check, beside the top's sign-off and the hand-off views, which took 73 min together in the release run of 1.1.

Checks on bad inputs
--------------------

We repeated each bad input of the earlier record, the release fault of the latency check, and the failures that the comparison must keep, on copies in a scratch folder (``build/flat_try`` of our build and a copy of the project with links to the built files). Each failed:

=========================================================================  ====================================================================================================
Bad input                                                                  Result
=========================================================================  ====================================================================================================
Model report whose ``clk`` reference names no register                     The flat session stopped in ``read_sdc`` with ``pin 'u_weight_out.no_such_register/CLK' not found``
                                                                           and ``Error 130: ... pin  not found``, and wrote no report
Model report that gives its ``clk`` pin under another clock                ``ref_clock.model.txt gives no reference pin for clk``
SDC copy with ``[at_mean_arrival  clk_reg]`` (two spaces)                  ``two_spaces.sdc has no '[at_mean_arrival clk_reg]' to replace``
Flat report that names another ``clk`` register                            ``the two views in func at slow time the ports from different registers``
Flat report copied as the model one, one endpoint's setup moved            By 11 ps: ``difference -11.00`` and FAIL (``1 over 10 ps``). By 9 ps, and unchanged, the copy passed
The same copy with that endpoint's line removed                            ``2 timed in one view only`` and FAIL
Flat report removed                                                        ``no report .../func.slow.flat.txt`` and FAIL
Flat report cut after 5000 lines                                           ``has no end line, so the run did not finish`` and FAIL
Flat report with a pin line that holds ``x`` for a slack                   ``can't read 'pin u_tile_s0_l0 bc_in_data[3] input 1.0 x 2.0 3.0'`` and FAIL
Flat report with one pin's setup rise figure ``none``                      ``u_tile_s2_l1/rt_out_data[7] setup rise flat None model 610.8 timed in one view only`` and FAIL
Tile netlist removed, ``make block-latency`` (``latency_tile_netlist``)    ``flat_design: no routed tile netlist`` at every corner, ``block-latency: FAIL at slow typical fast``
Tile netlist removed, ``make flat-timing``                                 ``flat_design: no routed tile netlist`` in every model session, ``no model report`` in every flat one,
                                                                           and ``flat_compare: FAIL`` on the missing report of each run
=========================================================================  ====================================================================================================

The moved endpoint was ``g_stack[1].u_return.data[35]`` through ``u_tile_s1_l0/rt_in_data[35]``.

Earlier results
---------------

All earlier runs were in the router's timer. On the tile of the RTL freeze the return bus missed by 267.6 ps of setup, because the view kept an arc from ``product_active`` to ``rt_out`` that the tied ``rt_in`` of level 3 blocks flat. Registered enables for the return pass (release 1.0) brought that to 40.0 ps of setup and 52.2 ps of hold, the difference between two register arcs into the same gate. The open return pass, in which the return port registers are the only registers with an arc to ``rt_out``, brought it to 8.0 ps in release 1.1 (run record The open return pass). Earlier still, the flat session took the port reference from the mean over every register, the tiles' included, which moved the port paths from ``scan_in`` by up to 37.5 ps. Since then the flat session has read the model session's reference pins.

Latency check
-------------

The latency check (``make block-latency``) reads the same flat design through ``scripts/flat_design.tcl``, so it moved to OpenSTA with flat timing. It passed at SS, TT and FF. At SS it gives 536.7 to 565.0 ps of insertion delay and 28.3 ps of skew, where the router's timer gave 536.6 to 564.9 ps and 28.3 ps of skew in the release run of 1.1. The three corners ran one after another in 18 min 47 s at 11.1 GB, against 71 s in the router's timer.

Not done
--------

The comparison covers the paths that cross a tile pin. It does not cover the top's own paths, which sign-off times on the views, nor each register inside a tile beyond the worst one behind its input. The broadcast bus's difference was not traced. Sign-off gives no TT figure and no setup at FF or hold at SS, so those cells of the table are empty. ``make signoff`` was not run with the new checks, so their effect on the release run's 79 min is an estimate: both checks together take about 50 min in the lane that runs beside the top's sign-off and the hand-off views. The release fault ``latency_tile_netlist`` was planted by hand in a copy, not by the sign-off command's faults check.
