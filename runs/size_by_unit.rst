Synthesized size by unit
========================

The tile's and the top's sign-off runs gave each level's cell count as a whole, 24,719 for the tile and 51,061 for the top, where the plan had estimated 26,000 and 19,500 (the requirements' 18,000). ``make size-report`` splits both levels into the units of the specification's size table. Each level is synthesized three times from the same script and sources: with its module hierarchy kept (logic still optimised across the borders and then grouped back into the modules), flat as for the flow, and flat with its registers free to be dropped or joined. The runs below are on the sources of commit 6d5923b, about two minutes in all on 2 threads.

.. code-block:: text

   irc_tile, synthesized with its hierarchy, sources of commit 6d5923b
   Sum over units                                   24752        3569          16       16759           4        4403           1
   units and black boxes 24752, flat count of the same run 24752, difference 0
   biela_irc, synthesized with its hierarchy, sources of commit 6d5923b
   Sum over units                                   52614        9927           0       31069          17       11589          12
   units and black boxes 52634, flat count of the same run 52634, difference 0

The script takes every library cell inside a kept instance to that instance's unit. A level's own cells go to a unit by register name, and logic to the unit of the nearest register, kept instance or output port that it feeds. Logic that feeds only a tile or an SRAM goes with the unit that drives it. In the flat netlists the same rules work on the register names alone. Every run's units add up to its own flat count, black boxes included, and the script fails otherwise.

================================  =============  =============  ====================  ============================
Run                               Tile cells     Top cells      Top registers         Clock, by layout estimate
================================  =============  =============  ====================  ============================
Hierarchy kept                    24,752         52,614         9,927                 top misses by 25 ps
Flat (the flow's synthesis)       24,752         51,061         9,927                 met
Flat, registers free              24,342         43,276         9,313                 met
================================  =============  =============  ====================  ============================

For the tile the hierarchical run has exactly the flat run's total. The top's is 1,553 cells larger. Its SINR lanes and the pivot's multiply-subtract parts occur in two places with the same inputs, and synthesis builds each such module once for both, with a guessed share of the period at its borders. The synthesis log names such a border on the latest path, from ``u_weight_out/op_c[50]`` into the second SINR lane, and the run misses the clock by 25 ps by its layout estimate where the flat run meets it. So the unit counts of the specification take the flat run where the two differ, and the hierarchical run checks that no cell is lost between the units.

The free run shows what the register policy costs. The flow keeps every register of the RTL with its polarity, so that the equivalence checks can pair them one to one. In the top that keeps 614 registers that synthesis would otherwise drop or join, and 7,785 cells in all. Nearly all of them sit in two units, whose RTL feeds a multiply-subtract cell with operands that never change:

=====================================  ======  =============  ==========================================================
Unit                                   Flat    Free           Constant operands
=====================================  ======  =============  ==========================================================
Pivot unit, scaling lanes              10,628  3,769          ``a`` = 0 and the imaginary part of ``-r`` = 0
Diagonal loader                        2,436   1,530          ``c`` = -1 and the imaginary part of ``b`` = 0
Every other unit of the top            37,997  37,977
=====================================  ======  =============  ==========================================================

In the tile the free run saves 410 cells. It joins the second copy of the broadcast input register with the first, a copy that is there for fan-out and timing, and drops 20 constant bits of the cells and the control.

The specification's size table now carries these counts, the planned sizes corrected to them, and the cells without function as area recovery for after the release. At the RTL freeze (0378f33) the tile's hierarchical run gave 24,719 cells, the sign-off's count. Not done: the free netlists were not checked for equivalence and go no further than this count, and the hierarchical ones are used for counting only.
