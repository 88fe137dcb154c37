The open return pass
====================

In release 1.0 every tile gated its return pass with 13 registered enables, so that each level captured the sums of the level above during the weight product and passed nothing on. The tile's Liberty view kept the arc from those enables to ``rt_out``. At level 3 the top ties ``rt_in`` to 0, which blocks that arc flat, and the view differed from flat timing by up to 40.0 ps (setup) and 52.2 ps (hold) at SS on the return bus, against the specification's 10 ps (run record Flat timing against the tile's views, section The gated return pass).

Fix
---

The two-cell tile now has no gate in the pass. ``rt_out`` is the OR of the return port register and ``rt_in``, and a tile that is not sending holds zeros in its port register, so the port registers and the saturation bit are the only registers with an arc to ``rt_out``, at every level alike. During the weight product the levels now send their 8-cycle sum windows 8 cycles apart (``PRODUCT_HOP`` went from S + 3 = 6 to 8), so no two windows meet on one segment of the bus, and each level delays the pairs it captures by two cycles before it adds them. The drain of W starts 6 cycles later. The one-cell build keeps the gated pass, because spacing its 16-cycle windows would take it over 480 cycles (Biela-IRC tile array, section Choice of the return pass). The changed pages were reviewed before the RTL was written, and the review's findings 22 to 24 are in the design review. Finding 22 was a testbench fault at a reset, and its fix added ``test=reset_compute`` at seed 29 to both bench lists (run record Compute reset on the entering edge).

The open pass is faster at FF than the gated one, and the tile's hold fell from +6.0 to +3.6 ps in sign-off, on ``bc_in_data[3]`` into ``beat[3]``. The tile's hold step on the global routes now puts each delay cell on the cell input of the path with the most setup slack, rather than at the endpoint, aims at 20 ps instead of 8 and needs 20 ps of setup room instead of 30. On the return bus that input is the OR's pin from ``rt_in``, so the pass pays for the cell and the port register's 240 ps bound does not. Sign-off's hold went back to +6.1 ps.

Results
-------

The flat-timing figures come from the router's own timer on a top built with the main floorplan on the new tile, before the hold change. The tile's sign-off figures come from ``signoff run signoff/irc_tile.toml --record`` on the tile with the hold change (SIGNOFF PASS, 28 checks).

==========================================  =======================  =======================
Figure                                      Release 1.0              Open pass
==========================================  =======================  =======================
Return bus, flat against view, SS setup     40.0 ps                  7.7 ps
Return bus, flat against view, SS hold      52.2 ps                  2.4 ps
Whole comparison, largest at SS, TT, FF     52.2, 31.1, 24.7 ps      7.7, 6.6, 5.4 ps
Cycles per inversion, two cells             391.9                    397.9
Cycles per inversion, one cell              478.9                    478.9
Longest elimination step                    20                       20
Tile cells, flops, clock gates              24,720, 3,569, 16        24,951, 3,748, 17
Tile setup, hold in sign-off                +21.7, +6.0 ps           +19.4, +6.1 ps
Tile power in sign-off                      10.29 mW                 10.40 mW
==========================================  =======================  =======================

The 13 bench runs, the step-time monitor and ``make bench-one-cell`` pass, and the mutant runs catch 29 of 30 and 19 of 20 at the tile and 28 of 30 and 20 of 20 at the top, with the same survivors as before (Biela-IRC verification). A copy of the RTL that stops the simulation when a cell reads the last delay stage without the stages' clock gate having been open in the two cycles before ran the 13 runs without stopping.

The tile's worst setup path in sign-off is still the return port register's 240 ps bound, now 2.3 ps closer to it than in the release. ``port_data[42]`` drives the scan input of a flop 15 fF away besides its OR, and repair does not act on a path with 19 ps of slack. We did not change the scan order for it.
