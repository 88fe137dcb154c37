Clock insertion delay and skew over the whole block
====================================================

``make block-latency`` times the routed top flat, with every tile's routed netlist and parasitics linked in, and takes the clock arrival at every register of ``clk`` from the top's ``clk`` pin. Each corner (SS, TT, FF) runs in its own session of ``scripts/block_latency.tcl``, which loads the design through ``scripts/flat_design.tcl``, the loader that flat timing uses too. The constraints are the top's functional SDC with the clock propagated. Arrivals are the latest rising ones and carry the SDC's 5% late derate on every stage of the tree, as in the tile's own latency check, so the skew is taken between late arrivals.

The target fails when the latest register at SS is over 595 ps, when the skew over all registers of ``clk`` is over 100 ps at any corner, when the skew within any one tile is over 80 ps at any corner, and when a session ends without its verdict, for example because a level can't be loaded. The limits are the specification's, and ``BLOCK_INSERTION_MAX``, ``BLOCK_SKEW_MAX`` and ``TILE_SKEW_MAX`` override them. Each session takes about 20 s on 4 threads.

What the figures rest on
------------------------

The top is its final netlist and SPEF of 06:39 on 23 December, and the tile is its final netlist and SPEF of 05:45, the route that the tile's sign-off passed on. The top's own sign-off run on that database had not finished by 06:52, after these figures were taken. The SRAM clock pins load the tree through the SRAM's typical-only model, so their arrivals are estimates.

Results
-------

At SS, all in ps:

==============================  =========  ========  ======  =====  =====
Registers                       Count      Earliest  Latest  Mean   Skew
==============================  =========  ========  ======  =====  =====
Every register of ``clk``       66,749     521.3     587.6   539.4  66.3
The top's own                   9,853      561.2     587.6   575.1  26.4
The 16 tiles together           56,896     521.3     547.6   533.2  26.2
One tile, worst of 16           3,556      524.2     547.6   534.6  23.3
SRAM clock pins (estimate)      8          566.7     571.9   570.1  5.2
``clk_reg``, not judged         74         84.3      85.4    84.8   1.1
==============================  =========  ========  ======  =====  =====

The tiles' clock inputs are reached at 302.1 to 304.4 ps, so each tile adds 219.2 to 243.2 ps of its own. The latest register is ``g_stack[2].u_launch.bc_data[28]`` in the strip, 7.4 ps inside the specification's 595 ps, and the earliest is in ``u_tile_s3_l2``. The latest registers of the four tiles of a stack lie within 0.2 ps of each other, and those of the four stacks within 2.9 ps.

By corner, over every register of ``clk``:

======  ========  ======  =====  ==========  ===================  =======
Corner  Earliest  Latest  Mean   Block skew  Skew in a tile, max  Verdict
======  ========  ======  =====  ==========  ===================  =======
SS      521.3     587.6   539.4  66.3        23.3                 pass
TT      388.0     416.2   399.8  28.2        16.7                 pass
FF      309.2     331.8   321.5  22.7        17.1                 pass
======  ========  ======  =====  ==========  ===================  =======

At FF the strip's registers come before the tiles', and the latest is a tile register in ``u_tile_s0_l0``.

The strip's delay line after the SRAM grid
------------------------------------------

Once the SRAM grid was widened and the rows in the gap between the strip and the array were taken out, the same tree placed the strip's registers later, and the check failed at SS:

.. code-block:: text

   block_latency slow: top, 9853 pins, 578.5 to 602.1 ps, mean 587.0, skew 23.7 ps
   block_latency slow: tiles, 57104 pins, 527.9 to 546.8 ps, mean 536.4, skew 19.0 ps
   block_latency slow: 66957 registers, 527.9 to 602.1 ps, mean 543.9, skew 74.3 ps: FAIL, insertion 602.1 ps over 595 ps at u_pivot.g_lane[0].u_lane.u_real.s1_base_x[7]$_DFF_P_/CLK

The delay line in front of the strip's tap is set after the tree is built, on placement estimates, to bring the strip's mean arrival nearest its target of 540 ps. It chose seven stages of 31 ps and estimated 553.5 ps, and on the routed wires the mean came to 587.0 ps, 33 ps later than estimated. The target is now 520 ps, so that the routed strip lands below the tiles' mean. The line then has six stages, estimated at 526.9 ps:

==============  =====================  =====================  ==========  =================
Strip target    Strip registers (SS)   All registers (SS)     Block skew  Verdict
==============  =====================  =====================  ==========  =================
540 ps          578.5 to 602.1         527.9 to 602.1         74.3 ps     fail, 602.1 ps
520 ps          548.1 to 566.7         523.5 to 566.7         43.2 ps     pass
==============  =====================  =====================  ==========  =================

The SRAMs' clock pins moved from 587.2 to 604.7 ps to 556.7 to 562.0 ps. The figures of the earlier sections are of the top before the SRAM grid.

Checks on bad inputs
--------------------

Each of these made ``make block-latency`` exit nonzero: ``BLOCK_INSERTION_MAX=550`` in the environment (``insertion 587.6 ps over 550 ps at g_stack[2].u_launch.bc_data[28]$_DFFE_PP_/CLK``), a tile netlist that does not exist (``no routed tile netlist``), and a top marked as placement-estimated (``the top is not routed``). After the loader was taken out of ``scripts/flat_timing.tcl``, its flat and model reports for the functional mode at SS were byte for byte the same as those of the script before the change.

Not done
--------

The insertion was not measured without the derate. ``clk_reg`` is reported but held to no limit, since it is asynchronous to ``clk`` and the specification's limits are for the compute clock.
