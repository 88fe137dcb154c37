Flat timing against the tile's views
====================================

``make flat-timing`` times the top in each mode (func, shift) and at each corner (SS, TT, FF), one session each, in two ways. The flat session reads the top's netlist and the tile's routed netlist, links the top, reads the top's parasitics and the tile's routed SPEF once for each of the 16 instances (``read_spef -path``). The model session reads the top's netlist with the tile's Liberty view of that corner. Both read the top's SDC of the mode, with the clock tree built and propagated. For every tile pin but the clock, ``scripts/flat_timing.tcl`` writes the worst setup and hold slack of the paths through it, rising and falling. Flat, that is the worst over the loads on the far side of the pin: the tile's own loads for an input, and the loads outside the tile, inside the next tile where the net leads there, for an output. ``scripts/flat_compare.py`` then fails on any slack that differs by more than 10 ps, on a pin that is timed in one view only, on a report that is missing, cut short or unreadable, and on any level that is not routed.

What the figures rest on
------------------------

The tile is the route of 05:45 on 23 December, with its final netlist and SPEF, and its views were written from the same database at 05:47. The top is the detailed route of 06:16 (no router violations), which has no final results yet, so the target wrote its netlist and extracted its parasitics afresh from the routed database with the platform's extraction rules. The top's own sign-off has not been run on that database. Each session took 10 to 20 s on 4 threads.

Before the top was routed we ran the same comparison on estimates: on the clock-tree database of 06:04 with parasitics estimated from placement, and on the global routes of 06:06 with parasitics estimated from those routes. Both failed on the same two groups as below, and on the unrouted top.

Results
-------

Each run compares 33,216 slacks at 9568 tile pins. The worst slacks are those of the whole design in each view, and the last three columns give the largest difference of a slack in each group of tile pins, all in ps.

===========  ==========  ===========  =========  ==========  ==========  ===========  ===========
Run          Setup flat  Setup model  Hold flat  Hold model  Return bus  ``scan_in``  Other pins
===========  ==========  ===========  =========  ==========  ==========  ===========  ===========
func SS      11.7        11.7         19.0       32.5        267.7       27.7         8.9
func TT      221.0       216.0        18.7       18.7        185.9       10.2         7.4
func FF      283.9       290.2        10.1       10.1        139.9       6.3          5.3
shift SS     5261.3      5233.6       19.0       32.5        267.7       27.7         8.9
shift TT     5481.5      5476.3       18.7       18.7        185.9       10.2         7.4
shift FF     5605.2      5611.2       10.1       10.1        139.9       6.3          5.3
===========  ==========  ===========  =========  ==========  ==========  ===========  ===========

The broadcast bus, ``rst_n``, ``scan_out`` and the hold side of the return bus stay within 10 ps at every corner, and ``scan_in`` at FF. Two groups do not, and the comparison fails.

Return bus. At SS, 5376 setup slacks on ``rt_in`` and ``rt_out`` are 77 to 268 ps better flat than on the view. The top ties ``rt_in`` of every level-3 tile to 0. Flat, that constant reaches the return OR (``_26068_``, pin A1) and blocks the path from ``product_active`` through it to ``rt_out``, so ``report_checks -from u_tile_s2_l3/product_active*`` through that OR finds no path, while the same path at level 2 had 409 ps of slack on the clock-tree estimate. The view can't see the tie (the timer warns of tied pins on a model), and keeps that path as a second arc from ``clk`` to every ``rt_out`` bit, 636 ps at the smallest slew and load at SS against 365 ps from the return port register. The view's arcs from ``rt_in`` to ``rt_out`` carry that arrival down through levels 2 to 0. Through ``u_tile_s2_l1/rt_out_data[52]`` on the clock-tree estimate, the view's worst path started at level 3 and reached the pin at 1214 ps, the flat one started at ``product_active`` of level 2 and reached it at 1109 ps. The view is pessimistic there and no slack is lost, but it misses the 10 ps requirement. We left the views as they are.

``scan_in`` and the other ports. At SS, 32 slacks from the top's ``scan_in`` ports into the level-3 tiles differ by up to 27.7 ps. These are port paths, and the SDC counts each port's delay from the mean clock arrival of the registers. The model session takes that mean over the top's own registers and the flat session over the tiles' too, so the two views constrain the same port differently. On the routed top at SS, the input delay of ``wgt_tready`` lands at 491.7 ps on the view and at 465.0 ps flat, which takes the hold slack from ``wgt_tready`` to ``u_weight_out.wgt_tdata[1]`` from 45.6 ps on the view to 19.0 ps flat, the worst of the flat design. No tile pin is on that path. Sign-off times the top on the views, so its port budgets are those of the model session.

Checks on bad inputs
--------------------

Each of these made ``scripts/flat_compare.py`` or ``scripts/flat_timing.tcl`` fail, on copies of the reports in ``build/flat/broken/``: a missing report (``no report``), a report cut after 4000 lines (``has no end line, so the run did not finish``), a model report made into a flat one with one slack moved by 11 ps (``differs by more than 10 ps``), and a flat session pointed at a tile netlist that does not exist (``no routed tile netlist``). The same copy with the slack moved by 9 ps failed only on the estimated top, and a copy marked as routed with no slack moved passed.

Not done
--------

Each pin is compared on the worst path through it, not path by path. The top's chains are not stitched yet, so shift mode at the top covers only the chains inside the stacks.
