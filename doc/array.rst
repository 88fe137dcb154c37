Biela-IRC tile array
====================

The array runs on a static timetable. Every phase opens with a header beat on each stack's broadcast bus, and every tile and every unit of the top derives the cycle of each later event from that header, the step index it carries and the tile's position. Nothing in the array waits for a handshake, so a beat or a return value is identified by when it arrives. The timetable below is given in cycles of ``clk``, with S the depth of the multiply-subtract cell (3, or 4 if the cell needs it) and ``MS_CELLS`` the number of cells in a tile.

Buses and beats
---------------

Each stack has one broadcast bus, driven by the stack's launch unit in the strip and passed north by the input register of every tile, and one return bus, on which a tile ORs its return port register onto what arrives from the north. Level 0's output reaches the top's return register, so a value returned at any level reaches it in one cycle.

=========  ===========================  ===============================================================
Bus        Pins                         Use
=========  ===========================  ===============================================================
Broadcast  192 data, valid, drain       Headers, data beats (valid), drain requests (drain, row in bits 1:0)
Return     96 data, valid, saturation   Two complex values a cycle, element 0 in bits 47:0
=========  ===========================  ===============================================================

A tile counts the valid beats of each phase, and the first valid beat after a phase's last one is the next header. A drain request is not a valid beat and is not counted. It asks level 0 for one row of W and passes the other levels unused.

===============  ============  ================================================================
Header field     Bits          Value
===============  ============  ================================================================
Reciprocal       47:24         r of the step (step headers only)
Phase            49:48         0 load, 1 elimination step, 2 weight product
Step             55:52         k (step headers only)
Other bits       ---           0
===============  ============  ================================================================

============  ===========  ====================================================================================
Phase         Valid beats  Order after the header
============  ===========  ====================================================================================
Load          16           Beat n carries row n mod 4 of the block at level 3 - n/4, level 3's first
Step k        9            Column beat, then the eight halves of the scaled-row beats
Product       16           Beat n carries row 4L + n/4 of H, for the level L = 3 - n mod 4
============  ===========  ====================================================================================

Elimination step
----------------

Step k uses the next pivot k+1 to order its work. Its level ``lc`` is (k+1)/4 (3 for step 15), and its offset ``ip`` inside the block is (k+1) mod 4. The scaled-row beats go out in rank order: rank q carries the four w_j of level (lc + q) mod 4, so the level of the next pivot is served first. The lanes scale two values a cycle, so each scaled-row beat is sent as two halves on consecutive cycles. Rank 0 sends the half that holds column ``ip`` first, because the next pivot waits for it. Ranks 1 to 3 always send the half with columns 0 and 1 first, for the reason given in section Step length.

===============================  =====================================================
Beat at the top's register       Cycle after the header
===============================  =====================================================
Header (r, k)                    0
Column beat (a_ik of the stack)  1
First half of rank q             S + 2q + d(q)
Second half of rank q            S + 2q + d(q) + 1
===============================  =====================================================

Here d(0) = 0, and d(q) = 1 for the later ranks with two cells, which keeps their row returns clear of the pivot tile's, and 0 with one cell. A tile at level L sees each beat L + 1 cycles later. It keeps the column beat and the scaled-row beat in two beat registers, one pair for even steps and one for odd steps, because a step's window can still run when the next header arrives.

A tile's window of cell operations starts in the cycle after the first half of its own scaled-row beat arrives, and lasts 16 / ``MS_CELLS`` cycles. Every one of the 16 elements goes through a cell, so the window has a fixed length and a fixed order. In coordinates relative to the next pivot the order is the pivot's row, then its column, then the rest row by row: (0,0) (0,1) (0,2) (0,3) (1,0) (2,0) (3,0) (1,1) (1,2) (1,3) (2,1) (2,2) (2,3) (3,1) (3,2) (3,3). The relative row is the row index XOR ``ip``. The relative column is the column index XOR ``ip`` at rank 0 and XOR (``ip`` mod 2) at ranks 1 to 3, so every window starts on the half of its scaled-row beat that arrives first. The operands are the following.

=============================  ==========  ============  ============
Element                        a           b             c
=============================  ==========  ============  ============
a_kk                           (r, 0)      0             0
a_kj, j not k                  w_j         0             0
a_ik, i not k                  0           a_ik          (r, 0)
a_ij otherwise                 a_ij        a_ik          w_j
=============================  ==========  ============  ============

Returns
~~~~~~~

A step returns the next pivot row and, from every stack, its part of the next pivot column. The pivot tile (stack and level ``lc``) sends its first cycles' results straight from the cells, so the pivot is the first return of the step. The other tiles read their values from the element registers in fixed slots. A slot is the cycle, after the header, in which the top's return register holds the beat.

==================================  =========================  ==============================================
Tile                                Slots                      Beats
==================================  =========================  ==============================================
Pivot tile                          2S + 4 + lc, and on        Cell results of the first 4 (two cells) or 7 (one cell) window cycles
Row tile at rank q (stack ``lc``)   row slot, row slot + 1     Its row ``ip``, the half with columns 0 and 1 first
Column tile (level ``lc``)          2S + c + lc, and + 1       Its column ``ip``, the half with row ``ip`` first
==================================  =========================  ==============================================

The row slot is 2S plus the entry below, and c is 7 with two cells and 10 with one.

=====  ==================  ==================
lc     Two cells, q=1,2,3  One cell, q=1,2,3
=====  ==================  ==================
0      9, 12, 15           11, 13, 16
1      10, 13, 15          12, 14, 16
2      11, 13, 15          13, 15, 17
3      11, 13, 15          14, 16, 18
=====  ==================  ==================

The top counts the valid return beats of each stack and knows from the step and the count which values a beat holds. The pivot goes to the pivot register in the same cycle as the return register, the row values to the pivot unit's staging and the column values to the stack's column staging, which the next column beat sends. Step 15 returns nothing.

Step length
~~~~~~~~~~~

The header of step k+1 follows that of step k by 2S plus the entry below. The entries were found by checking, cycle by cycle, that every returned value reaches the top before the lanes or the column beat need it, that no element is read before the previous step has written it, and that no two windows of a tile overlap.

==========  ====================================================
Cells       Steps 0 to 14
==========  ====================================================
Two         11 11 13 11 11 11 13 11 11 11 14 12 12 12 12
One         14 13 16 13 14 13 16 14 15 14 17 15 16 15 16
==========  ====================================================

With S = 3 the elimination from the header of step 0 to that of step 15 takes 266 cycles with two cells and 311 with one. Every step at two cells takes at most 20 cycles, the length of the pivot-step loop.

The longest entries are those of the steps after which ``lc`` moves up a level (steps 2, 6 and 10). In step 10, for example, the next pivot is 11 (``lc`` = 2, ``ip`` = 3) and the row tile at rank 1 sits at level 3. Its half with columns 0 and 1 is computed in its first window cycle and reaches the top's return register in its row slot, 2S + 11 = 17 cycles after the header. In step 11 that level becomes rank 0, and the lanes load its columns 0 and 1 (``ip`` = 0) from the pivot unit's staging two cycles before the header of step 11. The staging takes them one cycle after the return register, so step 10 takes 17 + 1 + 2 = 20 cycles. We used to send every rank's beat with the half of column ``ip`` first (columns 2 and 3 in step 10). The row tile then computed and returned columns 0 and 1 one cycle later, and step 10 took 21 cycles. Steps 2 and 6 and steps 0, 4 and 8 lost a cycle for the same reason. Sending ranks 1 to 3 with columns 0 and 1 first in every step means that a row always returns in the order in which the next step reads it.

Pivot-step loop
~~~~~~~~~~~~~~~

For a pivot at level 3 the loop runs through these registers. The pivot tile's result goes to the return port register directly, without the element register.

====================================================  ==========  ==========
Stage                                                 S = 3       S = 4
====================================================  ==========  ==========
Input register of the pivot's tile (first half)       1           1
Operand registers of the cell                         1           1
Multiply-subtract cell                                3           4
Tile return port register                             1           1
Top return register and pivot register                1           1
Reciprocal                                            4           4
Scaling lane                                          3           4
Top broadcast register                                1           1
Feedthrough registers at levels 0, 1 and 2            3           3
Total                                                 18          20
====================================================  ==========  ==========

A pivot at level L takes 3 - L cycles less.

Weight product
--------------

The product header follows step 15's by the larger of (a) the time for step 15's last window to leave the cells and (b) the time for every element to hold its step-15 value before the product reads it: 15 cycles at S = 3 with two cells and 22 with one. The channel path sends the 16 rows of H so that row j of every level arrives in the same cycle, 4j + 5 after the header, and all tiles run the product in step.

Each cell works on one row of X at a time. A pass forms, for one column j, the four layers of that row, one a cycle, and takes S + 1 cycles, so a layer's partial sum comes back from the cell just as its next term is issued. Four passes give the row's local sums, which are written in place of the row. Two cells take rows 0 and 2 and rows 1 and 3, in 8(S + 1) cycles. One cell takes the rows in turn, in 16(S + 1) cycles.

Then each level adds the sums that arrive from the level above: s_L = round(p_L + s_(L+1)), one pair of values a cycle (one value with one cell). Level 3 adds 0, which leaves its sums unchanged. A level captures what arrives from the north and does not pass it on, and it starts S + 3 cycles after the level above, so each hop has its own segment of the bus. Level 0 writes the rows of W into its four beat registers, row i into register i, and keeps them there for the drain.

Load, drain and SINR
--------------------

The next matrix's load starts during the product, once level 3 has written its last sum, and its beats pass levels that are still adding. Each stack loads 16 beats, one every three cycles, level 3 first. The drain of W starts while level 0 finishes its last sums, as soon as every row drained will have its value when the request reaches level 0. The weight output asks for the rows in order, at most one every three cycles, and only while its buffer has room for the row, counting the rows already asked for and not yet arrived. It reads the matching channel row from the finished set for the SINR, which has priority on the SRAM's read port. A saturation seen after the hand-off of W is passed to the weight output separately. The weight output takes the next hand-off only after the previous matrix's SINR beat has entered its output buffer, and a matrix's flags are fixed in its SINR beat at that moment, so a late saturation always belongs to the matrix handed off last.

Because W waits in level 0's beat registers, the load does not wait for the drain. The next elimination starts once its load is complete and every row of W has been requested, since the first steps overwrite the beat registers and the drain uses the return bus. The return registers start counting the step's returns four cycles after its first header, after the drain's last beats have passed.

Each tile's saturation bit is sticky from the first step to the end of that tile's weight product, when it clears, after the tile's last result. The saturation wire is an OR chain from level 3 to the top in every phase and is never split into hops like the return data during the product. The top ORs the stacks' bits every cycle of the elimination and the product, together with the lanes', and adds them to the matrix's flags.

Cycle budget
------------

Measured in the simulator at S = 3 with ``wgt_tready`` held high, as the interval between consecutive ``wgt_tlast`` beats in sustained operation.

===============================================================  =========  ========
Phase                                                            Two cells  One cell
===============================================================  =========  ========
Start of the elimination to the header of step 0                 3          3
Steps 0 to 14                                                    266        311
Step 15 to the product header                                    15         22
Product header to the start of the drain                         60         95
Drain of 16 rows, with the next load running alongside           48         48
Total per inversion                                              392        479
===============================================================  =========  ========

The next load ends before the drain in both cases, 131 cycles after the product header with one cell, so the drain sets the interval. The top-level testbench's workload run reports 391.9 and 478.9 cycles.

With four-stage cells the same run gives 441 cycles with two cells and 539 with one. The weight output then keeps eight rows instead of four, because its lanes take a row every four cycles while the rows are requested every three.
