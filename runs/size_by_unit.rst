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

Release 1.3: the constant operands removed
------------------------------------------

Release 1.3 rewrites the units whose RTL fed constant operands to a multiply-subtract cell. Each scaling lane of the pivot unit is now two real products with one rounding each (``irc_fp24_scale``, run record Scaling lanes as real products), and the diagonal loader is a three-stage FP24 adder (``irc_fp24_add``). In the tile, the two cells share one set of valid and destination bits, and the multiply-subtract part keeps its exponent bases in ten bits, where the eleventh only copied the tenth. That drops the tile's 20 constant register bits. The stream skid register's data registers now load whenever they are free (run record Hold repair of release 1.3), which moves no register. ``make size-report`` on the sources of 6980b7d (those of release 1.2) and of 07cf302 gave, flat and with free registers:

=====================================  ======  ======  ======  ======  ======  ======
Unit                                   1.2     1.2     Gap     1.3     1.3     Gap
                                       flat    free            flat    free
=====================================  ======  ======  ======  ======  ======  ======
Pivot unit, scaling lanes              10,524  3,794   6,730   2,993   3,073   -80
Diagonal loader                        2,454   1,524   930     742     729     13
Stack launch, four                     6,505   5,946   559     6,326   5,880   446
Return capture, four                   4,130   3,673   457     3,287   3,933   -646
Every other unit of the top            27,587  28,091  -504    27,393  28,283  -890
Top, all units                         51,200  43,028  8,172   40,741  41,898  -1,157
Top, registers                         9,927   9,313   614     9,240   9,237   3
Tile, all units                        24,951  24,686  265     24,866  24,686  180
Tile, registers                        3,748   3,534   214     3,728   3,534   194
=====================================  ======  ======  ======  ======  ======  ======

The top's flat netlist is 10,459 cells smaller, more than the 8,172 that the free run had found, because the rewritten lanes are smaller than even the free run of the old cell (2,993 against 3,794). The sources of release 1.2 give a gap of 8,172 cells here, where the first count above (6d5923b) gave 7,785.

What remains between the two runs is three registers and a difference in logic. The three registers are constant bits of the reciprocal unit (``u_pivot.u_recip.s1_seed[11]``, ``s1_significand[15]`` and ``s2_significand[15]``, the significand's leading one and the seed's top bit), about ten cells with their logic. They were not part of this rewrite and are left for a later change. With every other register kept in both runs, the free run now comes out 1,157 cells larger than the flat one, and the units that differ most (the return capture, the channel path, the weight output) hold the same registers in both. That is the spread between two syntheses of the same registers under different settings, and no cell of the flat netlist is left that only a constant operand holds. In the tile the gap of 180 cells is the second copy of the broadcast input register (194 flops), which stays for fan-out and timing.

After release 1.3: the reciprocal's constant registers removed
--------------------------------------------------------------

The three constant registers of the reciprocal named above are gone, with the ones fed straight into its products (run record Equivalence of release 1.3's RTL with release 1.2, section Reciprocal against release 1.3). ``make size-report`` on the sources of 07cf302 (release 1.3's) and of d882289 gave:

=====================================  ================  ================
Run                                    Release 1.3       d882289
=====================================  ================  ================
Reciprocal, hierarchy kept             1,913 (160 regs)  1,944 (157 regs)
Reciprocal, flat                       1,939 (160 regs)  1,969 (157 regs)
Reciprocal, flat, registers free       1,929 (157 regs)  1,957 (157 regs)
Top, flat                              40,741            40,936
Top, flat, registers free              41,899            41,760
Top registers, flat and free           9,240 and 9,237   9,237 and 9,237
=====================================  ================  ================

The top's flat netlist now holds the same 9,237 registers by name as the free one, so the free run no longer drops any register of the flat netlist. Its note on constant bits falls from 4 bits to 2, and the bit it names, ``u_loader.u_chan_writer.saturation[0]``, feeds an open port and is in neither netlist. The tile's runs are unchanged at 24,866 and 24,686 cells.

The cells did not follow the registers. In the top's flat run the reciprocal grew by 30 cells and the top by 195, spread over units whose RTL did not change (return capture +166, stack launch -87). This is the same spread between two syntheses as above. Before the change the free run's latest path ran through the reciprocal's Newton product (``s1_seed[2]`` to ``s2_estimate[17]``), and a change on that path can move synthesis effort across the whole top. Synthesized alone with the flow's script, a 1,176 ps clock and 100 ps of input delay, the unit fell from 1,983 to 1,888 cells and from 269.3 to 259.7 um2. Writing each product as the other operand shifted plus a product of the fraction bits gave 1,931 cells alone and a top of 41,075, so we kept the plain form.
