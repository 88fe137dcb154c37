Biela-IRC tile array
====================

The array runs on a static timetable. Every phase opens with a header beat on each stack's broadcast bus, and every tile and every unit of the top derives the cycle of each later event from that header, the step index it carries and the tile's position. Nothing in the array waits for a handshake, so a beat or a return value is identified by when it arrives. The timetable below is given in cycles of ``clk``, with S the depth of the multiply-subtract cell (3, or 4 if the cell needs it) and ``MS_CELLS`` the number of cells in a tile.

Buses and beats
---------------

Each stack has one broadcast bus, driven by the stack's launch unit in the strip and passed north by the input register of every tile, and one return bus, on which a tile ORs its return port register onto what arrives from the north. Level 0's output reaches the top's return register, so a value returned at any level reaches it in one cycle.

With two cells the OR has no gate. A tile that has nothing to send holds zeros in its return port register, data and valid alike, so a value sent at one level passes every level below it, and no two levels may send in the same cycle in any phase. That holds in reset as well, from the third clock edge of the reset on. The tile takes ``rst_n`` through a register, and its return port register can still take a result that was in the cell's pipeline in the cycle after that, with its valid already cleared. The return port register and the saturation bit are then the only registers in the tile with a path to ``rt_out``, at every level, and the tile's timing view has the same arcs in every position of the array. The one-cell tile gates the pass during the weight product (section Weight product).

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

Then each level adds the sums that arrive from the level above: s_L = round(p_L + s_(L+1)), one pair of values a cycle (one value with one cell). Level 3 adds 0, which leaves its sums unchanged. Pair i (0 to 7) is layer i mod 4 of rows 2(i/4) and 2(i/4) + 1, cell 0's row in bits 47:0. Levels 3 to 1 send their 16 sums down the return bus in a window of eight consecutive cycles. Level 0 writes the rows of W into its four beat registers, row i into register i, and keeps them there for the drain.

Because the pass has no gate, the bus below level L carries the OR of the port registers of levels L to 3, and the level below captures all of it. We therefore space the levels by a whole window (``PRODUCT_HOP`` = ``WINDOW_CYCLES`` = 8). Level L starts adding eight cycles after level L+1, and its window starts in the cycle after the window of level L+1 ends. When level L captures a pair from the north, the levels above L+1 have closed their windows and hold zeros, so the capture holds exactly the pair of the level above.

A pair needs only S + 3 cycles from the port register of level L+1, through the capture register and the cell of level L, to the port register of level L. To fill the other two cycles of the hop, the tile passes each captured pair through two delay registers (``PRODUCT_HOP`` - S - 3 of them, one with four-stage cells) and takes the cell's operand from the last one. The delay registers load only while the tile's product timer runs, behind one clock gate. Level 0 adds on the same spacing, which its drain allows (section Load, drain and SINR).

The cycles below are counted from the product header in the top's broadcast register, at S = 3 with two cells. Pair i of a level enters the operand registers in the i-th cycle of its range and reaches the port register four cycles later. The capture column gives the cycles in which the capture register holds a pair of the level above, three cycles before the pair enters the cells.

=====  ===================  ===================  ===================
Level  Operands enter       Window on the bus    Capture register
       the cells            below the level      holds level L+1
=====  ===================  ===================  ===================
3      39 to 46             43 to 50             zeros
2      47 to 54             51 to 58             44 to 51
1      55 to 62             59 to 66             52 to 59
0      63 to 70             none                 60 to 67
=====  ===================  ===================  ===================

Level 3's first add enters its cells in the cycle after its last local operation (38). Level 0 writes its results into the beat registers, and rows 0 and 1 of W are complete from cycle 70, rows 2 and 3 from cycle 74. A tile's product ends ``PRODUCT_TILE_END`` (73) cycles after its own header, at cycle 74 + L, the cycle after level 0's last result.

During the product the top's return register holds the sums of level 3 (cycles 44 to 51), level 2 (52 to 59) and level 1 (60 to 67), with valid set, in all four stacks at once. The top ignores them. The return capture counts returns only from four cycles after the first header of an elimination until step 14's returns, and the weight output takes a valid beat as a drain half only while it is owed one for a drain request that has already been sent. Section Load, drain and SINR places the first request after these sums.

One cell
~~~~~~~~

With one cell a window lasts 16 cycles, and the spacing above would make the inversion 30 cycles longer, which the 480 allowed for one cell cannot take. The one-cell tile therefore keeps the gated pass (a generate on ``MS_CELLS``). An inverted, registered copy of ``product_active``, one flop for each byte and one for the valid bit, closes the pass for the whole product. Each level captures what arrives from the north and does not pass it on, so each hop has its own segment of the bus, and level L starts adding S + 3 cycles after the level above (``PRODUCT_HOP`` = 6, no delay registers). At S = 3 the operands of level L enter its cell from cycle 71 + 6(3 - L) for 16 cycles, its window on the bus starts at 75 + 6(3 - L), and no sum reaches the top. Only the two-cell tile is hardened, so the enable's arc never reaches a timing view.

Choice of the return pass
~~~~~~~~~~~~~~~~~~~~~~~~~

The release gated the pass in both builds. At level 3, whose ``rt_in`` is tied low, flat timing cannot see the arc from the enable registers to ``rt_out``, while the tile's view keeps it at every level, and on the return bus the two differed by up to 52.2 ps where 10 ps is allowed (run record Flat timing against the tile's views). Every open design below leaves the port registers as the only source of an arc to ``rt_out``, so the view matches flat timing at each level without a timing exception. The figures are cycles per inversion at S = 3. Those of the open designs are predicted.

======================================================  =========  ========  ===============================
Return pass                                             Two cells  One cell  Registers added to a tile
======================================================  =========  ========  ===============================
Gated, levels S + 3 apart (release)                     392        479       13 enable flops
Open, levels a window apart                             398        509       2 x 96 (one cell 10 x 48)
Open, levels S + 3 apart, pairs 6 and 7 sent 13 cycles  405        ---       none
after pair 5
Open, adjacent levels on opposite halves of the bus     ---        489       4 x 48
======================================================  =========  ========  ===============================

For two cells we take the levels a window apart. The design costs six cycles and 179 flops (the delay registers less the 13 enable flops), and every level runs the same schedule shifted by one window. The gapped order needs no registers, but it costs 13 cycles and an issue order that changes with S. Tying level 3's ``rt_in`` to a register in the strip instead of a constant would let flat timing see the enable's arc, but it needs 97 flops at the foot of each stack, wires up to level 3 and a register that synthesis must not remove. With one cell both open designs miss the 480. In the halves design levels 3 and 1 share a half, so level 1's window must wait for the end of level 3's and ends at 106, and the drain can start only at 105, ten cycles later than with the gate.

Load, drain and SINR
--------------------

The next matrix's load may start 35 cycles after the product header (``PRODUCT_LOAD_START``, 67 with one cell), and its beats pass levels that are still adding. Each stack loads 16 beats, one every three cycles, level 3 first. With two cells the beat for row r of level L reaches the level's input register at cycle 79 - 11L + 3r at the earliest, and the element registers take it at the end of that cycle. The last operands from that row enter the level's cells at 42 + 8(3 - L) for rows 0 and 1 and at 46 + 8(3 - L) for rows 2 and 3, so every row is read before it is overwritten. The closest case is row 0 of level 3, read last for the operands of cycle 42 and overwritten at the end of cycle 46. The load uses only the broadcast bus and never meets the sums on the return bus.

The drain of W starts with the hand-off of W to the weight output, at cycle h = 66 with two cells (``PRODUCT_DRAIN_START``, 95 with one cell), or later when the weight output is not ready for it. The first request can go out on the broadcast bus at h + 2, reaches level 0's input register at h + 4, and its two beats are in level 0's port register at h + 5 and h + 6. Two rules place h.

- Every row is complete in level 0's beat registers when its request reaches level 0. Rows 0 and 1 are complete from cycle 70 and rows 2 and 3 from 74, and row k of a stack reaches level 0 3k cycles after row 0, so h + 4 >= 70.
- No product sum may reach the top's return register once a drain request has been sent, because the weight output takes every valid beat as a drain half while it is owed one. It is owed two halves from h + 3, and level 1's last sum is in the return register at 67, so h + 3 > 67.

The first rule gives 66 and the second 65. On every segment the drain's beats come after the last sum, as the table shows. With one cell no sum reaches the top, and only the first rule applies, which gives 95.

===================  ==================  =======================
Segment of the bus   Product sums        Drain beats
===================  ==================  =======================
Level 3 to level 2   43 to 50            none
Level 2 to level 1   43 to 58            none
Level 1 to level 0   43 to 66            none
Level 0 to the top   43 to 66            from 71 at the earliest
===================  ==================  =======================

The weight output asks for the rows in order, at most one every three cycles, and only while its buffer has room for the row, counting the rows already asked for and not yet arrived. A request waits a cycle when a load beat takes the stack's broadcast register. The weight output reads the matching channel row from the finished set for the SINR, which has priority on the SRAM's read port. A saturation seen after the hand-off of W is passed to the weight output separately. The weight output takes the next hand-off only after the previous matrix's SINR beat has entered its output buffer, and a matrix's flags are fixed in its SINR beat at that moment, so a late saturation always belongs to the matrix handed off last.

Because W waits in level 0's beat registers, the load does not wait for the drain. The next elimination starts once its load is complete and every row of W has been requested, since the first steps overwrite the beat registers and the drain uses the return bus. The return registers start counting the step's returns four cycles after its first header, after the drain's last beats have passed. The next matrix's product follows its elimination, so its sums never meet this matrix's drain.

When ``wgt_tready`` is held low, the weight output stops asking for rows once its buffer is full, and the drain stops with the rest of W still in level 0. The product does not wait for the drain. Its windows follow the product header and are over at cycle 66 whatever the stream does, and a late hand-off only moves the drain further from them. The next load completes and waits, and the next elimination, whose returns would use the bus, starts only after the last row has been requested.

A reset of the ``clk`` domain stops the product wherever it is. The tiles enter reset one cycle after the strip, through their own pipeline register. In the tile's first reset cycle the product timer, the cells' valid pipeline and the port's valid bit clear, and in the next cycle the port's data register loads zeros, because nothing is selected into it. Every port register and every segment of the bus then hold zeros, long before the minimum reset of 16 cycles ends (Biela-IRC interface, section Resets), so the first cycle after reset finds an idle bus. The delay registers keep the pairs they held, since their clock gate closes with the product timer. A cell reads them only in an add window, and the next product header opens the gate more than 30 cycles before that, so the old pairs are never used. The interrupted matrix and its W are lost with the rest of the array's state.

Each tile's saturation bit is sticky from the first step to the end of that tile's weight product, when it clears, after the tile's last result. The saturation wire is an OR chain from level 3 to the top in every phase and in both builds. The top ORs the stacks' bits every cycle of the elimination and the product, together with the lanes', and adds them to the matrix's flags. With two cells the sequencer holds the product until cycle 78 (``PRODUCT_DONE`` + 2), three cycles after a saturation in level 0's last result has reached the top's return register.

Cycle budget
------------

The figures below are measured in the simulator at S = 3 with ``wgt_tready`` held high, as the interval between consecutive ``wgt_tlast`` beats in sustained operation. The phases follow from the timetable of this page, and the totals are those of the workload run.

===============================================================  =========  ========
Phase                                                            Two cells  One cell
===============================================================  =========  ========
Start of the elimination to the header of step 0                 3          3
Steps 0 to 14                                                    266        311
Step 15 to the product header                                    15         22
Product header to the start of the drain                         66         95
Drain of 16 rows, with the next load running alongside           48         48
Total per inversion                                              398        479
===============================================================  =========  ========

The next load ends before the drain in both cases, 131 cycles after the product header with one cell, so the drain sets the interval. The top-level testbench's workload run (``test=workload`` in ``make bench-step-time`` and ``make bench-one-cell``) reports 397.9 cycles with two cells and 478.9 with one. That is exactly the 391.9 of the gated pass plus the six cycles by which the drain starts later, and it leaves 50 of the 448 allowed.

With four-stage cells the same run gives 435.0 cycles with two cells on the gated pass and 438.0 without the gate, where the levels stay a window apart with one delay register and the drain starts three cycles later. The one-cell figure with four-stage cells, 539, comes from a run before the order of the scaled-row halves changed. The weight output then keeps eight rows instead of four, because its lanes take a row every four cycles while the rows are requested every three.
