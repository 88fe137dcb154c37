Flat timing against the tile's views
====================================

``make flat-timing`` times the top in each mode (func, shift) and at each corner (SS, TT, FF), one session each, in two ways. The flat session reads the top's netlist and the tile's routed netlist, links the top, reads the top's parasitics and the tile's routed SPEF once for each of the 16 instances (``read_spef -path``). The model session reads the top's netlist with the tile's Liberty view of that corner. Both read the top's SDC of the mode, with the clock tree built and propagated. For every tile pin but the clock, ``scripts/flat_timing.tcl`` writes the worst setup and hold slack of the paths through it, rising and falling. Flat, that is the worst over the loads on the far side of the pin: the tile's own loads for an input, and the loads outside the tile, inside the next tile where the net leads there, for an output. ``scripts/flat_compare.py`` then fails on any slack that differs by more than 10 ps, on a pin that is timed in one view only, on a report that is missing, cut short or unreadable, and on any level that is not routed.

What the figures rest on
------------------------

The tile is the route of 05:45 on 23 December, with its final netlist and SPEF, and its views were written from the same database at 05:47. The top is not routed. We ran the comparison twice on the top's runs as they stood: first on the clock-tree database of 06:04 with wire parasitics estimated from placement, then on the global routes of 06:06 with parasitics estimated from those routes. Every figure below is therefore an estimate. The comparison fails on that alone, and the flat and model sessions share the same estimated wires of the top, so their differences are those of the tile's view. Each session took 10 to 20 s on 4 threads.

Results
-------

Each run compares 33,216 slacks at 9568 tile pins. The worst slacks are those of the whole design in each view, and the last three columns give the largest difference of a slack in each group of tile pins, all in ps. On the clock-tree database with placement estimates:

===========  ==========  ===========  =========  ==========  =========================  ==================  =================
Run          Setup flat  Setup model  Hold flat  Hold model  Return bus, largest (ps)   ``scan_in`` (ps)    Other pins (ps)
===========  ==========  ===========  =========  ==========  =========================  ==================  =================
func SS      16.8        8.0          21.2       21.2        267.4                      9.0                 9.6
func TT      205.5       218.6        17.8       17.8        185.5                      13.2                8.6
func FF      267.3       292.0        -1.5       10.0        139.8                      24.7                6.9
shift SS     5124.3      5115.3       21.2       21.2        267.4                      9.0                 9.6
shift TT     5360.9      5374.1       17.8       17.8        185.4                      13.2                8.6
shift FF     5496.7      5521.4       -1.5       10.0        139.8                      24.7                6.9
===========  ==========  ===========  =========  ==========  =========================  ==================  =================

On the global routes with their estimates:

===========  ==========  ===========  =========  ==========  =========================  ==================  =================
Run          Setup flat  Setup model  Hold flat  Hold model  Return bus, largest (ps)   ``scan_in`` (ps)    Other pins (ps)
===========  ==========  ===========  =========  ==========  =========================  ==================  =================
func SS      19.8        28.3         2.1        25.9        267.7                      45.2                8.8
func TT      219.2       200.5        8.9        18.5        185.8                      21.9                7.5
func FF      290.0       285.2        9.9        9.9         140.0                      6.5                 5.4
shift SS     5189.4      5144.9       2.1        25.9        267.7                      45.2                8.8
shift TT     5435.6      5416.8       8.9        18.5        185.8                      21.9                7.5
shift FF     5571.8      5567.0       9.9        9.9         140.0                      6.5                 5.4
===========  ==========  ===========  =========  ==========  =========================  ==================  =================

The broadcast bus, ``rst_n``, ``scan_out`` and the hold side of the return bus stay within 10 ps at every corner. Two groups do not.

Return bus. In the first run at SS, 5376 setup slacks on ``rt_in`` and ``rt_out`` are 77 to 267 ps better flat than on the view. The top ties ``rt_in`` of every level-3 tile to 0. Flat, that constant reaches the return OR (``_26068_``, pin A1) and blocks the path from ``product_active`` through it to ``rt_out``, so ``report_checks -from u_tile_s2_l3/product_active*`` through that OR finds no path, while the same path at level 2 has 409 ps of slack. The view can't see the tie (the timer warns of tied pins on a model), and keeps that path as a second arc from ``clk`` to every ``rt_out`` bit, 636 ps at the smallest slew and load at SS against 365 ps from the return port register. The view's arcs from ``rt_in`` to ``rt_out`` carry that arrival down through levels 2 to 0. Through ``u_tile_s2_l1/rt_out_data[52]`` the view's worst path starts at level 3 and reaches the pin at 1214 ps, the flat one starts at ``product_active`` of level 2 and reaches it at 1109 ps. The view is pessimistic there and no slack is lost, but it misses the 10 ps requirement. We left the views as they are.

``scan_in``. 32 slacks from the top's ``scan_in`` ports into the level-3 tiles differ by up to 24.7 ps at FF in the first run and 45.2 ps at SS in the second. These are port paths, and the SDC counts each port's delay from the mean clock arrival of the registers. The model session takes that mean over the top's own registers and the flat session over the tiles' too. On the top's clock-tree database of 05:37 the two means were 553.7 and 535.7 ps at SS, so the two views constrain the same port differently. The same effect moves the top's worst hold at FF in the first run from 10.0 ps on the view to -1.5 ps flat, on ``wgt_tdata[86]``, whose output delay flat counts from a tile register. No tile pin is involved in that path.

Checks on bad inputs
--------------------

Each of these made ``scripts/flat_compare.py`` or ``scripts/flat_timing.tcl`` fail, on copies of the reports in ``build/flat/broken/``: a missing report (``no report``), a report cut after 4000 lines (``has no end line, so the run did not finish``), a model report made into a flat one with one slack moved by 11 ps (``differs by more than 10 ps``), and a flat session pointed at a tile netlist that does not exist (``no routed tile netlist``). The same copy with the slack moved by 9 ps failed only on the estimated top.

Not done
--------

The top has no routed database, so no figure here is final. Each pin is compared on the worst path through it, not path by path.
