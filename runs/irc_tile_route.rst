irc_tile from placement to GDS
==============================

``make gds-tile`` takes the placed tile through resizing and detailed placement, the clock tree, repair at the slow and fast corners with the tree in place (a hold margin of 15 ps), global routing with its own repair, detailed routing, filler cells, extraction and the GDS. A whole pass from synthesis to GDS took about two minutes on 8 threads, and no stage took more than 1 GB. The slack figures of the flow below come from its final report, on extracted wires with both corners loaded and the SPEF read again for each corner. The sign-off figures come from ``signoff run signoff/irc_tile.toml``, one corner a session.

Clock tree
----------

The tree alone reached the registers between 197 and 216 ps at SS on placement estimates, so a register could land under the specification's 200 ps. The tree hook adds root stages of ``BUFx4_ASAP7_75t_R`` until the middle of the window is nearest 230 ps. One stage of 33 ps did it, and the tree then has 209 buffers, four levels and 18 ps of skew. ``scripts/clock_latency.tcl`` on the final database with extracted wires, latest rising arrival with the SDC's derates:

=======  ==========  ==================  ===========
Corner   Registers   Latency (ps)        Skew (ps)
=======  ==========  ==================  ===========
SS       3556        220.4 to 243.7      23.3
TT       3556        154.1 to 170.7      16.7
FF       3556        115.8 to 132.9      17.1
=======  ==========  ==================  ===========

Hold on the return pass
-----------------------

The first route met setup with 11.6 ps but missed hold at FF on the return bus:

.. code-block:: text

   captured_pair[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  139.3  131.6   -7.8 (VIOLATED)
   captured_pair[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  138.2  131.4   -6.8 (VIOLATED)
   rt_out_sat (output)                   153.6  147.4   -6.2 (VIOLATED)
   rt_out_data[94] (output)              153.6  150.8   -2.8 (VIOLATED)

``rt_in`` feeds both the OR into ``rt_out`` and the capture registers. With an input minimum of 0 and an output minimum of -20 ps, the pass from ``rt_in`` to ``rt_out`` had to take 28 ps at FF, and the 5% derates on the reference register's clock added another 19 ps (launch at 107.0 ps early, required from 125.6 ps late). At SS the same pass may take 161 ps, less 36 ps for the same derates. Repair buffered the shared input nets, which costs the pass setup, and left these ends.

We first put delay cells in front of each failing end alone, after global routing (``flow/irc_tile/hold_ends.tcl``). With RVT cells and 35 ps of setup room required, only nine ends took a cell, and FF hold stayed at -5.8 ps. With SLVT cells, 20 ps of room and an 8 ps margin, hold came to -0.1 ps and setup at SS fell to -5.4 ps. The window itself was too narrow for 96 wires, so the fault lay in the budget. The tile above holds its ``rt_out`` 28 ps past its own mean arrival, and the means of two tiles differ by 20 ps at most, so ``rt_in`` changes 8 ps after ours at the earliest. The input minimum on ``rt_in`` is now 8 ps in both modes, as Biela-IRC constraints derives under Tile budgets. After that change three ends were under the 8 ps margin and two cells mended them.

Congestion
----------

The global routes ended 37 tracks over the adjusted capacity on 36 edges, all on the horizontal layers M2 and M4 near the middle of the tile, where the element registers' multiplexers take the broadcast bus. Every such edge still had free tracks, and the detailed router finished with no violation. Holding back 15% of M4 in place of the platform's 25% (``flow/irc_tile/route_layers.tcl``) halved that to 17 tracks on 17 edges. The rest stays: the hot spot is wiring, not cell density, since the same area holds about 150 decap cells after routing.

Runs
----

================================  ========  ========  ========  =========  ========  ======  =============
Run                               Setup SS  Setup FF  Hold SS   Hold FF    Overflow  DRC     Cell area
================================  ========  ========  ========  =========  ========  ======  =============
First route                       11.6 ps   77.0 ps   -5.3 ps   -7.6 ps    49        0       ---
RVT delay cells at hold ends      11.1 ps   77.5 ps   5.8 ps    -5.8 ps    ---       0       ---
SLVT delay cells, 8 ps margin     -5.4 ps   65.7 ps   15.9 ps   -0.1 ps    ---       0       ---
``rt_in`` minimum 8 ps            2.8 ps    74.3 ps   17.2 ps   5.3 ps     37        0       4168 um2
M4 reserve 15%                    5.4 ps    75.8 ps   18.4 ps   5.8 ps     17        0       4167 um2
================================  ========  ========  ========  =========  ========  ======  =============

Overflow is in tracks over the adjusted capacity after the last global route, and cell area is the flow's, fill excluded and taps included. The routed tile holds 28,264 cells (12.2% SLVT) and 1,053 taps at 63.5% of its rows, against the 58% that sized the outline, and 3,556 flops on 209 clock buffers.

Sign-off
--------

The sign-off of the ``rt_in`` run passed every check but ``record``, because ``runs/signoff.csv`` had no row for the tile yet. Its setup slack was 27.5 ps and its hold slack 7.2 ps, one corner a session. The run took 15 min 20 s and at most 5.5 GB.

The sign-off of the M4 reserve run, with ``--record``, wrote ``runs/signoff.csv`` and failed ``gatesim`` on one test, at cycle 0 of both netlists:

.. code-block:: text

   fail final/test=corners,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL corners at 0 ps,
   cycle 0: case file tests/cases/corners.hex holds 82 jobs

The test's case file and the testbench that reads it changed while that run went on, and it read the one without the other. ``--only gatesim`` on the same layout then passed 24 of 24 items, and a third whole run on the same layout gave ``SIGNOFF PASS irc_tile: 27 passed`` in 17 min 19 s, at most 5.5 GB. Its figures, one corner a session:

=====================================  ===========================================================================
Figure                                 Value
=====================================  ===========================================================================
Setup slack, SS                        28.9 ps, ``g_cell[0].op_b[44]`` to ``g_cell[0].u_msub.u_real.s1_shift_z[0]``
Setup slack at outputs, SS             40.9 ps, ``rt_in_data[70]`` to ``rt_out_data[70]``
Hold slack, FF                         8.4 ps, ``bc_in_data[4]`` to ``beat[4]``
Hold slack at outputs, FF              23.9 ps, ``rt_in_data[94]`` to ``rt_out_data[94]``
Mean clock arrival, SS, TT, FF         210, 149, 114 ps
Clock skew, port skew                  20.7 ps, 10.4 ps
Clock slew at TT                       39.4 ps, against 60
Static IR drop                         0.42%, against the tile's 1%
Power                                  10.1 mW
Router violations, DRC, LVS            0, pass (the deck on 36 of 81 windows), pass
=====================================  ===========================================================================

The summary lines of those three runs were kept in an excerpt that now holds release 1.3's run; they are in the history of ``runs/irc_tile_signoff.txt`` up to release 1.2.

Not run or not checked
----------------------

The top has not been timed flat with this tile here, so the 10 ps agreement between the tile's Liberty views and flat timing is unchecked. The latency window rests on the tile alone, and ``scripts/clock_latency.tcl`` judges it at SS with the SDC's late derate, where sign-off's mean arrival leaves the derate out. The 17 tracks of global-route overflow remain. The three runs before the ``rt_in`` change were made on flow scripts that were not yet committed, and their overflow and area went unrecorded.
