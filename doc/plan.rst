Biela-IRC specification
=======================

Biela-IRC inverts a regularized 16x16 complex covariance A by in-place Gauss-Jordan elimination and multiplies the inverse by four channel columns H, giving 16x4 rejection weights W and one SINR for each of the four layers. It is built on ASAP7 at 850 MHz as 16 copies of one hardened tile (``irc_tile``) under a top (``biela_irc``). Each tile holds one 4x4 block of the working matrix and does the arithmetic on it. The top holds the covariance buffer, the sequencer and the reciprocal. The ports, stream formats and registers are specified in Biela-IRC interface. The reference model in ``model/`` follows the arithmetic and the orders of summation below bit for bit.

Arithmetic
----------

Every operation is one of the following, applied to each part of a complex value.

* The multiply-subtract cell, d = a - b*c on complex operands, with
  Re(d) = a_r - b_r c_r + b_i c_i and Im(d) = a_i - b_r c_i - b_i c_r.
  Each part is formed exactly from its three terms and then rounded once.
* The sum, d = a + b on real operands, formed exactly and rounded once. It serves the diagonal loading only.
* The reciprocal, r = 1/p on a real p, formed exactly and rounded once.

An operand whose exponent field is 0 counts as zero. An exact real x is rounded as follows. If x is zero the result is ``0x000000``. Otherwise x = (-1)^s m 2^E with 1 <= m < 2, and m is rounded to 16 significant bits (15 fraction bits), to nearest with ties to even, with the exponent unbounded. If that makes m equal to 2, m becomes 1 and E grows by one. Then, if E + 127 > 255, the result saturates to the largest magnitude of sign s and the saturation flag is set. If E + 127 < 1, the result is flushed to ``0x000000``. Otherwise it is encoded with exponent E + 127.

The flush is judged after rounding. For example a = 2^-126 and b = c = 2^-72 (all real) give the exact a - b*c = 2^-126 - 2^-144, which rounds to 2^-126 and is encoded ``0x008000``, not flushed.

The pivot unit's scaling lanes form w_j = a_kj r, which is the multiply-subtract cell with a = 0 and c = (-r, 0), and the model forms it that way. In the RTL each part is one real product (Re(a_kj) r or Im(a_kj) r) rounded once as above, so it gives the same bits, flush and saturation included. A lane keeps the cell's stages. The first multiplies the significands, the second holds the product, and the last normalizes it by at most one place and rounds it.

The reciprocal of a zero p is ``0x7FFFFF``, the largest positive value. It sets the pivot flag and not the saturation flag. A negative p gets its correctly rounded negative reciprocal and sets the pivot flag.

Algorithm
---------

Diagonal loading. As the covariance is written into the buffer, each diagonal element gets Re(a_ii) = round(Re(a_ii) + D), with D the DIAG_LOAD value copied at the packet's first beat. Imaginary parts and the other elements are stored as received.

The loader forms this sum in a three-stage FP24 adder (``irc_fp24_add``). It orders the two operands by magnitude, aligns the smaller one with two bits below the larger one's last place and a sticky bit below those, adds or subtracts, and then normalizes and rounds as above. The result is the real cell's with b = (D, 0) and c = -1, which is how the model computes it, so zero, flush and saturation come out exactly as in the cell. For example 1 + 2^-16 is a tie and stays ``0x3F8000``, and 2^-126 + (-2^-126 - 2^-141) is flushed to ``0x000000``.

Elimination. Steps k = 0 to 15 run in order, and each step reads the values left by the previous one. The pivot is p = Re(a_kk), whose imaginary part is dropped, and r = 1/p rounded. Then:

* w_j = round(a_kj r) for each j not equal to k (each part one product, rounded once),
* a_ij = round(a_ij - a_ik w_j) for i and j not equal to k (the cell, with the old a_ik),
* a_ik = round(-a_ik r) for i not equal to k,
* a_kj = w_j for j not equal to k,
* a_kk = (r, 0).

After step 15 the array holds X, the computed inverse. No row is exchanged, because the loaded matrix is Hermitian positive definite, and the elimination never stops early. A pivot that is not positive only sets the pivot flag.

Weight product. Row i of W, for layer c, is summed in two levels. The tile at level L (columns 4L to 4L+3) forms its local partial sum p_L starting from zero, adding X_ij h_jc for j = 4L, 4L+1, 4L+2, 4L+3 in that order, each with one rounding (p = round(p + X_ij h_jc) through the cell). Then s_3 = p_3, and s_L = round(p_L + s_(L+1)) for L = 2, 1 and 0. W_ic = s_0.

SINR. For each layer c, starting from zero, acc = round(acc + Re(h_ic) Re(W_ic) + Im(h_ic) Im(W_ic)) for i = 0 to 15 in that order, each step one rounding of its three terms. SINR_c is the final acc.

Flags. The pivot flag of a matrix is set if any of its 16 pivots has p <= 0. Its saturation flag is set if any rounding of that matrix saturated, in the diagonal loading, the elimination, the weight product or the SINR.

Tile array
----------

The tiles form four stacks of four. Tile ``u_tile_s<S>_l<L>`` sits in stack S (0 to 3 from west to east) at level L (0 to 3 from south to north) and holds the block A[4S..4S+3, 4L..4L+3]. A stack therefore holds one block row of the matrix and a level one block column. Pivot k lies in the diagonal tile of stack and level k/4 (pivot 6, for example, in ``u_tile_s1_l1``). The protocol, the timetable and the schedule of the array as built are given in Biela-IRC tile array. This section gives their outline.

A tile contains these blocks.

========================  ================================================================================================================================
Block                     Contents
========================  ================================================================================================================================
Element registers         16 registers of 48 bits, each behind its own clock gate and with no reset
Multiply-subtract cells   ``MS_CELLS`` of them (1 or 2 accepted, 2 as built), each a three-stage pipeline from its operand registers to its result register, with one set of valid and destination bits for all cells
Broadcast input register  192 data bits, a valid bit and a drain bit, captured from the south edge, one copy for the feedthrough and one for the tile
Beat registers            Four registers of four complex values, which hold the column and scaled-row beats of even and odd steps, the four rows of H in the weight product and, at level 0, the rows of W
Return port register      96 data bits and a valid bit, driven south
Control                   Beat counter and the static schedule, computed from the header and the tile's position
Saturation bit            Sticky, set by any rounding in the tile's cells that saturates, and cleared at the end of the tile's weight product
========================  ================================================================================================================================

A fourth pipeline stage in the cell is allowed if the multiplier does not fit one cycle at SS, but only with two cells, as Cycle budget below shows. The cells as built have three stages.

The position inputs (``pos_stack``, ``pos_level``) are tied at the top. All 16 tiles share one netlist and one layout.

Buses
~~~~~

==========  ========================================  ==============  ==========================================================================================
Bus         Width                                     Direction       Carries
==========  ========================================  ==============  ==========================================================================================
Broadcast   192 data bits, a valid bit, a drain bit   South to north  Headers, pivot reciprocals, column and scaled-row beats, rows of H, and drain requests
Return      96 data bits and a valid bit              North to south  Pivot row and column values, two complex values a cycle, partial sums and the rows of W
Saturation  1                                         North to south  OR of the tiles' saturation bits
Scan        4 chains                                  North to south  Scan data
==========  ========================================  ==============  ==========================================================================================

The broadcast bus enters a tile on its south edge, is captured in the input register and leaves on the north edge from that register, so each level adds one feedthrough register. A data beat carries four complex values. Every phase and every step opens with a header beat, whose spare bits carry the control (phase and step index). The other valid beats of the phase or step follow in a fixed order that each tile counts itself. A drain request is marked by the drain bit, not by the valid bit, and is not counted. It asks level 0 for one row of W, which the other levels pass on unused.

A step's header is its reciprocal beat, in which r takes 24 of the 192 bits. Then come one column beat (a_ik for the stack's four rows) and the four scaled-row beats (w_j, one for each level), the level of the next pivot first. The pivot unit's lanes scale two values a cycle, so each scaled-row beat is sent as two halves on consecutive cycles.

During elimination a tile drives the return bus from its return port register in the slots that the static schedule gives it, and ORs in what arrives from the north. The return path from any level to the top's return register is therefore a single cycle. The schedule is computed identically in every tile and in the top from the header and the tile's position.

Elimination step
~~~~~~~~~~~~~~~~

In each step every one of a tile's 16 elements goes through a cell, row k and column k included, so the tile's window of cell operations has a fixed length and a fixed order. At two cells the window takes 8 cycles and at one cell 16. The operands of each element and the order of the window are given in Biela-IRC tile array, section Elimination step.

The pivot-step loop runs from step k to step k+1. For a pivot held at level 3 it takes the following cycles.

====================================================  ================  ===============
Stage                                                 Three-stage cell  Four-stage cell
====================================================  ================  ===============
Input register of the pivot's tile (first half)       1                 1
Operand registers of the cell                         1                 1
Multiply-subtract cell                                3                 4
Tile return port register                             1                 1
Top return register and pivot register                1                 1
Reciprocal                                            4                 4
Scaling lane                                          3                 4
Top broadcast register                                1                 1
Feedthrough registers at levels 0, 1 and 2            3                 3
Total                                                 18                20
====================================================  ================  ===============

A pivot at level L passes only L feedthrough registers and saves 3 - L cycles, so the loop takes 15 to 18 cycles (17 to 20 with four-stage cells), within the 20 that the requirements allow.

The loop holds only because of the order in which values move. The pivot tile sends the results of its first window cycles straight from its cells to its return port register, so the next pivot is the first return of the step and does not wait for its element register. The scaled-row beat of the next pivot's level leaves first, with the half that holds the next pivot's column first. The beats of the other levels lead with columns 0 and 1, so a row tile returns its part of the next pivot row in the order in which the next step's lanes read it. Every step then takes at most 20 cycles with two cells. The step lengths are also set by the return slots of the other tiles, and are given with those slots in Biela-IRC tile array, section Elimination step.

Weight product
~~~~~~~~~~~~~~

For the weight product the top sends the 16 rows of H up every stack, so that row j reaches every level in the same cycle. Level L keeps its four rows 4L..4L+3 (16 complex values) in its four beat registers. Each cell works element row by element row and writes each row's four local sums in place of that row. Each level then adds the sums that arrive from level L+1 on the return bus, and levels 1 to 3 send their sums down, each level in a window of eight cycles. With two cells the return pass has no gate, so whatever a level sends reaches every level below it and the top. The levels therefore start a whole window apart, and when a level captures what arrives from the north, only the level above is sending. A sum needs two cycles fewer than that to pass a level, and each tile holds the sums it captures in two delay registers (one with four-stage cells) before it adds them. The one-cell tile keeps a pass that is gated during the product, because the spacing would cost it 30 cycles (Biela-IRC tile array, sections Weight product and Choice of the return pass). These sums are not written back to the element registers, which the next load may already be filling.

Each tile makes 64 cell operations for its local sums and 16 more for the additions. Level 0 writes the rows of W into its four beat registers, and they stay there until the top drains them.

Saturation flag
~~~~~~~~~~~~~~~

A saturating rounding in a tile's cells sets the tile's sticky saturation bit. The bit is cleared at the end of that tile's weight product. Each tile drives the OR of its bit and the bit arriving from the north on one extra return pin, so the bit that leaves level 0 covers the whole stack. The top ORs the four stack bits into the matrix's saturation flag in every cycle of the elimination and the weight product, together with the saturation events of the top. The weights are handed to the weight output while level 0 still forms its last sums, so a saturation seen after that hand-off reaches the weight output separately and is set in the flags of the matrix's SINR beat. The north and south edges of the tile therefore carry 296 pins each, one more than the 295 of the buses and chains alone.

Top
---

The top places the tile array above a control strip, which holds these units.

=====================  =====================================================================================================================
Unit                   Function
=====================  =====================================================================================================================
Stream inputs          AXI4-Stream receivers for ``cov_`` and ``chan_`` with skid registers, beat counting and tlast checks
Diagonal loader        Adds DIAG_LOAD to each diagonal element on its way into the buffer
Covariance buffer      Four ``fakeregfile_128x64`` two-port SRAMs behind one wrapper, SRAM S serving stack S
Channel path           One 192-bit path along the strip, driven by each SRAM in its slot with rows of H and read by every launch unit
Stack launch (four)    Assembles 192-bit beats from three SRAM words and drives the stack's broadcast register with headers, beats and drain requests
Return capture (four)  Return port registers and column staging
Pivot unit             Real FP24 reciprocal, and two lanes that scale the pivot row by r, critical element first
Sequencer              Buffer sets, load, the 16 steps, weight product and the hand-off of W
Weight output          Requests the rows of W in order and sends them onto ``wgt_``, forms the SINR in two real lanes and sends the SINR beat
Register port          ``clk_reg`` front end, four-phase request crossing, and the register file in the ``clk`` domain
=====================  =====================================================================================================================

Covariance buffer
~~~~~~~~~~~~~~~~~

The buffer holds two sets (p = 0 and 1), each a whole matrix with its channel columns. One set is filled from the streams while the array works on the other. Each SRAM row is 64 bits, and a 192-bit beat takes three consecutive rows. SRAM S holds the following for set p.

==================================  ============================================================
SRAM rows                           Contents
==================================  ============================================================
64p + 3(4i+L) to 64p + 3(4i+L) + 2  Matrix row 4S+i (i = 0 to 3), segment L (columns 4L to 4L+3)
64p + 48 + 3i to 64p + 48 + 3i + 2  Channel row 4S+i
64p + 60 to 64p + 63                Unused
==================================  ============================================================

The two sets use 120 of the 128 rows. For example, matrix row 6 is row i = 2 of block row 1, so it lives in SRAM 1. Its segment 2 holds columns 8 to 11, arrives as covariance beat 26 and is loaded into ``u_tile_s1_l2``. In set 1 it occupies SRAM 1 rows 64 + 3 x (4 x 2 + 2) = 94, 95 and 96.

A covariance beat goes to a single SRAM, so the write side accepts at most one beat every three cycles. A matrix and its channel columns come to 80 beats, which at that rate take 240 cycles of the 448. Channel row i lives in SRAM i/4 only, while level L of every stack needs rows 4L..4L+3. The channel path therefore carries SRAM L's rows to level L of all four stacks.

Load, drain and SINR
~~~~~~~~~~~~~~~~~~~~

The load of the next matrix starts during the weight product, and its beats pass levels that are still adding. The four stacks load in parallel, 16 beats each, one every three cycles, level 3 first and level 0 last. Because the rows of W wait in level 0's beat registers, the load does not wait for the drain.

The weight output asks for the rows of W in order, at most one every three cycles and only while its buffer has room for the row, with a drain request on the broadcast bus of the stack that holds the row, and level 0 of that stack sends the row on the return bus. For each row it reads the matching channel row from the finished set for the SINR, and that read has priority on the SRAM's read port. No copy of H or W is kept in the top. A set is released to the input streams only after those reads. The next elimination starts once its load is complete and every row of W has been requested, because its first steps overwrite the beat registers and the drain uses the return bus.

The weight output forms the SINR in two real lanes of two layers each. Each row that drains adds one term to each layer, so a lane takes one term every three cycles for each of its layers. The SINR beat follows row 15.

The drain is paced by the weights stream and not by fixed slots. A row leaves level 0 only when the weight output has room for it, and level 0 keeps every row of W until it has left, with the next elimination waiting as long as needed. When ``wgt_tready`` is held low, the drain stops, the next elimination waits, and in the end the input streams stall, with no weight row lost or repeated. When no matrix follows, the last matrix drains all the same.

Cycle budget
~~~~~~~~~~~~

In sustained operation, with three-stage cells, one inversion takes the following cycles, as measured in the simulator.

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

The sustained-workload run at two cells (``make bench-step-time``) reports 397.9 cycles with the return pass open, six more than the 391.9 of the gated pass of release 1.0, which leaves 50 of the 448 that the requirements allow. The same run at one cell (``make bench-one-cell``, on a copy of the RTL with one cell, which keeps the gated pass) reports 478.9 cycles against the 480 that one cell is allowed.

Copies of the RTL with four-stage cells run at 435.0 cycles with two cells on the gated pass and at 438.0 with the pass open (Biela-IRC tile array, section Cycle budget). Four-stage cells therefore fit the 448 at two cells. With one cell they ran at 539 cycles, far over the 480, in a run made before the order of the scaled-row halves changed, which has not been repeated.

The sustained-workload run streams at least eight matrices back to back with ``wgt_tready`` held high. It prints the mean interval between consecutive ``wgt_tlast`` beats after the first two as ``FIGURE inversion_cycles``.

Clocks and resets
-----------------

``clk`` drives the tiles and the strip. Its tree in the top is a designed trunk from the clock pin on the south edge to the centre of the 16 tile clock pins, which sit at the middle of each tile's west edge, and from there an H-tree to those pins. The strip's registers hang on a line of delay stages that is set on placement estimates, 20 ps before the mean arrival of the tile registers, so that they land near it once routed. ``clk_reg`` has a small tree of its own. The split of the insertion delay and the arrivals as built are given in Sizes and margins below.

Both resets are synchronized in their own domains and are synchronous behind the synchronizers, because the ASAP7 scan flops have no asynchronous reset. A domain enters reset in the cycle in which its synchronizer output asserts. The port handshake registers are reset from that output directly. From that cycle on, the domain's ports accept nothing. The synchronized ``rst_n`` is pipelined once in the strip and once in each tile for the array. The element registers and the SRAMs have no reset, and every matrix overwrites them.

A register request crosses into the ``clk`` domain as a four-phase handshake, so a reset of either side leaves it recoverable. The front end starts a request only when the synchronized acknowledge is low, and a request still raised after a compute reset is served once that reset ends. The shortest compute reset must still outlast one hand-back. If the front end has caught the acknowledge of a request that the reset cut short, it drops the request two ``clk_reg`` cycles later, and the ``clk`` side must not see it still raised when it samples again after the reset. The acknowledge falls in the first cycle of the reset and the request is sampled again 16 ``clk`` cycles later (18.8 ns), so two ``clk_reg`` periods must be shorter than that, which holds above 106 MHz. We state 110 MHz as the slowest register clock. What each reset does at the ports, and its minimum length, are specified in Biela-IRC interface, section Resets.

Scan
----

Every flop is a scan flop. Each tile has four chains that enter on its north edge and leave on its south edge. Top chains 0 to 15 each pass through one tile chain in all four levels of a stack, from level 3 down, and then through a segment of the strip's ``clk`` flops. Chain 16 holds the ``clk_reg`` domain, and no chain crosses clocks. The clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper, with their test enable on ``scan_en``. The SRAMs, clock gates and synchronizers are all behind wrappers.

Floorplan and power
-------------------

The tile is square, sized for 58% utilization, with its signals on M1 to M5. The broadcast input and the return and saturation outputs are on the south edge and their partners on the north edge, on M5 at equal offsets, together with the scan pins. They are placed between the M5 straps. Clock, reset, ``scan_en`` and the position pins are on the west edge on M4. The tile grid has M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6.

The top places the 4x4 array in the north part of the die with channels of 10 um at most, above a control strip along the south edge. The SRAMs stand upright in pairs, SRAMs 0 and 1 at the strip's west end and SRAMs 2 and 3 near its east end, with their pin edges facing the middle, so that no SRAM stands between the middle of the strip and the tiles. Each pair stands under a VDD column of the chip's 40 um bump array. The west pair lies under the first column, and the east pair has its channel on the last column that leaves the pair inside the array's east edge, at x = 327.68 um, which leaves rows east of it. Those rows stand too far from a VDD bump for logic, and a placement blockage keeps them empty. Most of the outer SRAM's nets cross the inner SRAM on M6. The pivot unit and sequencer sit at the strip's centre under the middle of the array. The streams enter on the west edge of the strip and the weights leave on its east edge. The register port, clock, resets and scan ports are on the south edge. Signals route up to M7, and M8 and M9 carry the power mesh, which is joined to the tile pins on M6 and to the strip's grid. SLVT cells are at most 35% of the cells at each level.

The floorplan, the power grid and the clock tree are given in full in Biela-IRC floorplan.

Size
----

The plan's estimates were made before the RTL. ``make size-report`` now gives every unit its synthesized count. It runs the project's synthesis script on each level a second time with the module hierarchy kept (logic is still optimised across the module borders and then grouped back into the modules), and counts the cells of each unit in that netlist. It also splits the ordinary flat netlist into the same units, taking each logic cell to the unit of the nearest register that it feeds, and it does the same for a flat run whose registers are free to be dropped or joined. The figures below come from the sources of release 1.2 (6980b7d) and of release 1.3 (07cf302), and run record Synthesized size by unit gives the free runs as well.

==================================================  =========  ============  ============  ============
Tile unit                                           Estimate   1.2, flat     1.3, hier.    1.3, flat
==================================================  =========  ============  ============  ============
Two multiply-subtract cells                         11,000     13,731        13,594        13,594
Element registers and write multiplexers            6,500      1,868         1,906         1,893
Operand registers and multiplexers                  (above)    3,031         3,039         3,039
Broadcast input register                            2,500      584           584           584
Beat registers                                      (above)    3,226         3,214         3,214
Return port, capture and pass                       (above)    1,840         1,889         1,889
Control, schedule, clock gates and scan outputs     2,000      671           640           653
Buffers after synthesis                             4,000      ---           ---           ---
Tile, ``MS_CELLS`` = 2                              26,000     24,951        24,866        24,866
==================================================  =========  ============  ============  ============

==================================================  =========  ============  ============  ============
Top unit                                            Estimate   1.2, flat     1.3, hier.    1.3, flat
==================================================  =========  ============  ============  ============
Pivot unit: reciprocal                              4,500      1,969         1,913         1,939
Pivot unit: scaling lanes                           (above)    10,524        2,905         2,993
Pivot unit: row and pivot registers                 (above)    4,724         4,780         4,653
Stream inputs                                       6,000      2,575         2,545         2,566
Diagonal loader                                     (above)    2,454         738           742
Buffer writers, loader control, buffer wrapper      (above)    1,966         2,208         2,058
Channel path and four stack launches                (above)    7,278         6,976         7,109
Return capture, four                                2,500      4,130         3,359         3,287
Two SINR lanes                                      4,000      7,005         7,081         7,084
Weight output                                       2,500      7,476         7,204         7,203
Sequencer, register port, resets and scan ports     (above)    1,099         1,032         1,107
Top, its own cells                                  19,500     51,200        40,741        40,741
==================================================  =========  ============  ============  ============

Every count leaves out the 16 tiles and the four SRAMs. The tile's hierarchical run gives exactly its flat count. The top's hierarchical run now has the flat run's total too, and its units differ only in which unit a cell at a border is taken to. Synthesis leaves buffering to layout, so no buffer is counted after synthesis. The routed tile holds 28,264 cells at sign-off in release 1.0, about 3,500 more than its synthesized netlist, which are the tile's clock tree and the cells of timing and hold repair. The 16 tiles and the top now come to 438,597 synthesized cells, against the requirements' estimate of 434,000.

The top's excess
~~~~~~~~~~~~~~~~

The top has 40,741 cells against the requirements' estimate of 18,000. The units differ from the plan as follows (flat counts of release 1.3).

* Pivot unit, 9,585 against 4,500. The staging of the next pivot row holds 768 flops (16 complex values) that the plan did not count, in 4,653 cells with the pivot register. The two scaling lanes are 2,993 cells, two real products of one rounding each per lane.
* Stream inputs, loader, buffer wrapper, channel path and launch, 12,475 against 6,000. Each stream's skid buffer holds two whole beats (824 flops in 2,566 cells for both). The four launch units hold 1,648 flops, the broadcast register and the three-word assembly register of each stack.
* Return capture, 3,287 against 2,500. Each stack has a 96-bit return register and 192 bits of column staging, 1,196 flops in all.
* SINR lanes, 7,084 against 4,000. Each lane is a whole real multiply-subtract part of about 3,500 cells, the size of one part of the tile's cell.
* Weight output, 7,203 cells. It holds 2,338 flops, among them four rows of W, four channel rows for the SINR and the output register (1,728 flops), so that a row can wait for its SINR term and for the stream. The plan assumed no copy of H or W in the top.

Across every unit, the only flops that synthesis may use (``DFFHQN``, whose scan twin is ``SDFH``) have an inverted output alone, so inverters make up about a fifth of the cells at both levels, where the plan counted none.

Area recovery
~~~~~~~~~~~~~

Up to release 1.2, some cells served no function. They held terms that are constant for the life of the design, and they stayed only because every register is kept. The flat run with free registers showed 8,172 such cells in the top, nearly all in the pivot unit's scaling lanes (the tile's multiply-subtract cell with a = 0 and c = (-r, 0)) and in the diagonal loader (a real part with c = -1), and the tile held 20 redundant register bits. Release 1.3 writes each scaling lane as two real products with one rounding each and the loader as an FP24 adder, and lets the tile's two cells share one set of valid and destination bits, with ten-bit exponent bases in the multiply-subtract part. The top's flat count fell from 51,200 to 40,741 cells and the tile's from 24,951 to 24,866. The free run then kept every register of the top but three constant bits of the reciprocal, and every register of the tile but the second copy of the broadcast input register, which is there for fan-out and timing (run record Synthesized size by unit, section Release 1.3). Release 1.4 removes those three bits, the seed's top bit and the significand's hidden one, and the free run now keeps every register of the top. The top's flat count is 40,936 cells, 195 more than release 1.3's, a spread of synthesis over units whose RTL did not change (run record Synthesized size by unit, section After release 1.3). The spare cells that layout adds, 243 in the tile and 399 in the top, are not counted in these tables.

Sizes and margins
-----------------

Tile side. The tile is 83.16 um square. Its outline was sized for 58% utilization from the synthesized cells, which average about 0.15 um2 a cell, where the plan's 0.11 um2 a cell gave a side of about 70 um. Routed, its 28,264 cells fill 63.5% of its rows (run record irc_tile from placement to GDS).

Array and die. The tiles stand at a pitch of 89.856 um from stack to stack and 92.88 um from level to level, which leaves channels of 6.70 um and 9.72 um, and the array is 352.73 um by 361.80 um. With the strip of 50.76 um below it, a gap of 8.64 um between the two, margins of 6.70 to 10.80 um at the sides and top and a core margin of 1.08 um, the die is 368.50 um by 434.16 um. Biela-IRC floorplan, section Die and array, derives these figures.

Tile pins. Each of the north and south edges carries these pins.

=================================  =====
Pins                               Count
=================================  =====
Broadcast data, valid and drain    194
Return data and valid              97
Saturation                         1
Scan chains                        4
Total                              296
=================================  =====

The pins sit on the 0.048 um M5 grid at a pitch of 0.192 um (four tracks), between the M5 straps of the tile grid. The straps repeat every 6.912 um and leave room for 33 pins between two of them, so the 296 pins need nine strap pitches, 62.2 um of the 83.16 um edge. The pin-match check counts 296 pairs of north and south pins. The west edge carries ``clk``, ``rst_n``, ``scan_en`` and the two 2-bit position inputs on M4.

Clock insertion delay. The specification limits the insertion delay of ``clk`` at SS, from the block's clock pin to every register, to 595 ps, and its skew across the block to 100 ps. The plan splits the delay into 300 to 320 ps from the block pin to a tile pin and 200 to 260 ps inside the tile, so that a tile register is reached between 500 and 580 ps with 15 ps in hand. The strip's delay line is set on the placed top to a mean arrival of 520 ps, 20 ps below the middle of that window, because routing makes the strip's registers later than the placement estimate. Aimed at 540 ps, they came 33 ps later and the latest reached 602.1 ps (run record Clock insertion delay and skew over the whole block, section The strip's delay line after the SRAM grid). Timed flat over the routed top and its tiles at SS, the arrivals are the following (the release run of 1.2, ``make block-latency``).

===========================  =============================  ====================
At SS                        Arrival (ps)                   Mean (ps)
===========================  =============================  ====================
Tile clock pins              302.8 to 305.1                 ---
Tile registers               532.6 to 560.3                 545.3              
Strip registers (the top's)  533.9 to 550.3                 542.6              
SRAM clock pins              535.0 to 540.4                 538.4              
Every register of ``clk``    532.6 to 560.3                 544.9              
===========================  =============================  ====================

The strip's registers are thus reached 2.7 ps before the tile registers on the mean, and every register of ``clk`` lies within 595 ps, with a skew of 27.8 ps, in the release run of 1.2. The SRAM clock pins rest on the SRAM's typical-only model. Biela-IRC floorplan, section Clock tree, gives the tree stage by stage.

IR drop. The drops of the two levels add, because a tile cell sees the drop of the top's grid at the tile's supply pins and then that of the tile grid. The 3% limit per rail is therefore shared out as 2% for the top and 1% for each tile. The top's figure counts 2.5 mW for each SRAM, and for each tile the power from the tile's sustained-workload run, which the sign-off command adds for every hardened block. The tile's 1% is judged on that same run. Every drop is given in percent of the supply of its corner, and the sign-off command's IR check runs at SS (0.63 V), the specification's corner, where a given current drops the largest share of the supply. The top is fed where the chip's bumps land on its M9 straps, a 40 um array with VDD columns from x = 7.68 um and VSS columns from x = 25.08 um (Biela-IRC floorplan, section Power grid). At SS the top drops 1.82% on VDD and 1.45% on VSS, and the routed tile 0.38%, in the release run of 1.3. At TT the same layouts drop 1.56% and 1.32% (run record Power and IR drop at SS, TT and FF).

RTL freeze
----------

The RTL is frozen at commit 0378f33, the last commit that changed it. From then on the RTL changes only for a reason that comes from a run report, a review or a failing test, and each such commit names its reason. Release 1.0 holds three such changes: the registered pass enable of the tile's return bus (flat timing), the order of the scaled-row halves (review finding 17 and the step-time monitor) and the weight output's count of the SINR beat's entry (``test=flags_overlap``).
