Mutant survivors of release 1.2
===============================

The mutant check of release 1.2's release run (b8bac3a) passed its bars at both levels and left four survivors:

::

   top   21         rtl/irc_sync.sv:16: u_loader.u_cov_writer.g_loading.u_loading.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_regs.u_crossing.u_req_sync.stage_first
   top   32         rtl/irc_tile.sv:498: u_tile_s0_l2.rst_q stuck at 1 as the condition of 'if (!rst_q) begin', in the logic of u_tile_s0_l2.g_cell[1].pipe_write
   tile  4          rtl/irc_clock_gate.sv:10: g_cell[0].u_msub.u_imag.clk inverted at pin CLK of u_elements.g_element[9].u_gate.u_icg
   tile  91 control rtl/irc_tile.sv:498: rst_q stuck at 1 as the condition of 'if (!rst_q) begin', in the logic of g_cell[1].pipe_return

The first three lose a reset, so we looked for a test that asserts ``rst_n`` while the request synchronizer or the cell's pipeline holds a request or a beat, sends traffic after the reset, and finds a transfer that the interface forbids. For the fourth we read again the argument of Biela-IRC verification, section Mutant survivors, that no legal stimulus shows it. We found no such test for any of the four, and we added none. The reasons are those of that section, and the runs below back them.

Hand-applied mutants
--------------------

Each mutant was applied by hand to a copy of the RTL in the build folder, and the top-level testbench was built on the copy in Verilator as the sign-off bench builds it:

* 21: ``u_req_sync`` of ``irc_reg_crossing`` replaced by a copy of ``irc_sync`` whose ``stage_first`` has no reset.
* 32: the reset of ``pipe_write`` made ``!rst_q && !(m == 1 && pos_stack == 2'd0 && pos_level == 2'd2)``, so only cell 1 of ``u_tile_s0_l2`` loses it.
* 91: the same for ``pipe_return`` with ``pos_level == 2'd0``, the tile that the tile's sign-off bench holds.
* 4: the clock gate of element 9 driven by ``~clk`` in every tile, which covers the tile's own case.

==============  ======================================================================  ================  =================
Copy            Runs (seeds)                                                            On the copy       On the RTL
==============  ======================================================================  ================  =================
21              ``reset_compute`` and ``reset_min`` 1 to 60, ``reset_reg`` 1 to 20      140 BENCH PASS    140 BENCH PASS
21              The same three tests 1 to 30 at ``clk_reg`` 3.7, 6.3 and 7.3 ns         270 BENCH PASS    270 BENCH PASS
32              ``reset_compute`` and ``reset_min`` 1 to 60, ``reset_reg`` 1 to 20      140 BENCH PASS    140 BENCH PASS
91              ``reset_compute`` and ``reset_min`` 1 to 60, ``reset_reg`` 1 to 20      140 BENCH PASS    140 BENCH PASS
4               ``backpressure``, ``framing``, ``apart`` 1 to 30                        90 BENCH PASS     90 BENCH PASS
4               ``reset_compute``, ``reset_min`` 1 to 30                                60 BENCH PASS     60 BENCH PASS
4               ``workload``, ``flags_overlap``, ``registers``, ``corners``             10 BENCH PASS     10 BENCH PASS
==============  ======================================================================  ================  =================

A test that kills a mutant fails on its copy, so none of these is one.

Whether the runs reach the faults
---------------------------------

A count added to copies of the tile (and to no file of the repository) showed over ``reset_compute`` and ``reset_min`` at seeds 1 to 15 that cell 1's ``pipe_write`` in ``u_tile_s0_l2`` held a write in 152 cycles of reset on copy 32, and that ``pipe_return`` in ``u_tile_s0_l0`` held a return in 28 cycles of reset on copy 91. On the RTL the counts were 42 and 9, each in the first cycle of a reset, before the pipeline clears. The stale writes land in elements that the load after the reset overwrites, all 16 in every tile, before the elimination reads any. The stale returns reach ``port_data`` while ``port_valid`` is held in reset, and ``port_data`` is back to zero a few cycles later, because the step contexts and the drain flags that also load it are reset too. Both pipelines are three flops deep and ``rst_n`` lasts at least 16 cycles, so neither can carry a beat past the end of a legal reset.

The same count over 105 runs (seven tests, seeds 1 to 15) found element 9 of every tile never read in a cycle in which it is written. The closest pairs were a read one cycle after a write and a write four cycles after a read, in every run and in every tile. The inverted clock makes the element take its new value half a cycle early, which a cell or the return port would only see in the cycle of the write.

The one change of copy 21 that shows at the ports
-------------------------------------------------

Without its reset, ``stage_first`` samples the request during ``rst_n``, so a request pending across the reset is performed one ``clk`` cycle earlier. A scratch bench held a DIAG_LOAD write pending across ``rst_n``, asserted ``rst_reg_n`` to abandon it, and moved the end of ``rst_n`` against that in steps of 0.1 ns:

::

   end of rst_n later by   RTL          copy 21
   0.0 to 1.8 ns           taken        taken
   1.9 to 3.0 ns           not taken    taken
   3.1 to 5.0 ns           not taken    not taken

In the middle row the request is abandoned within one ``clk`` cycle after ``rst_n`` ends, before the RTL's synchronizer has seen it. Biela-IRC interface, section Resets, lets an abandoned write take effect or not, and the RTL itself takes one that is abandoned a cycle later, so a check written from the interface must accept both rows. The testbench's ``reset_reg`` run accepts either and reads back which one happened.

Sign-off runs
-------------

We ran ``lock``, ``design``, ``bench`` and ``mutants`` at both levels on 0e0e6bf, whose RTL and benches are those of b8bac3a, on four threads each. Both left the release run's survivors under the same numbers. Mutants proved equivalent or set aside were replaced in the draw and are counted in parentheses.

=====  =======  ================================================================  ===============  =====
Level  Verdict  Mutants                                                           Survivors        Time
=====  =======  ================================================================  ===============  =====
Top    PASS     28 of 30 caught (2 equivalent, 1 set aside), 20 of 20 in control  21, 32           850 s
Tile   PASS     29 of 30 caught, 19 of 20 in control (2 by a hang, 1 equivalent)  4, 91 (control)  190 s
=====  =======  ================================================================  ===============  =====

What was not done
-----------------

No test was added, so no ``[[extra_bench]]`` entry and no CI step were added. The sign-off command could run one: an ``[[extra_bench]]`` entry names another bench of the same top, and its runs count in the coverage and mutant checks, though not at a release. The counting copies and the scratch bench stay in the build folder. Copy 4 was not built with element 9 inverted in ``u_tile_s0_l0`` alone, since every tile holds that case.

A test for the result pipelines
-------------------------------

Survivors 32 and 91 are one mutant, drawn at the top and at the tile: the condition of the reset of cell 1's result pipelines held false, so ``pipe_write``, ``pipe_return`` and ``pipe_held`` keep shifting through a reset. The runs above showed that a stale return reaches the return port register while its valid is held in reset. Biela-IRC tile array, section Buses and beats, requires a tile with nothing to send to hold zeros in that register, data and valid alike, because the return bus ORs the levels together, and it now states that this holds in reset from the third clock edge on.

``tb/irc_return_monitor.sv`` is bound into every tile and checks that rule at ``rt_out`` in every cycle. ``scripts/bench_cells.sh`` builds it with the bench, so ``make bench-step-time`` runs it in CI. The sign-off bench can't hold it, because a bound monitor looks inside the design.

================================================  ==========================================================================================
Copy                                              ``scripts/bench_cells.sh 2``, 14 runs
================================================  ==========================================================================================
RTL                                               14 passed. ``reset_compute``, ``reset_min`` and ``reset_reg`` at seeds 1 to 12 pass as well
Cell 1's pipelines without reset (32 and 91)      12 passed, 2 failed: ``test=reset_min`` seeds 1 and 2
================================================  ==========================================================================================

.. code-block:: text

   bench_cells: FAIL +test=reset_min +seed=1: BENCH FAIL tile at stack 1, level 0 drives rt_out_data 3e4da13d3d323ba0cd3e8e44 without rt_out_valid at cycle 7176, in reset
   bench_cells: FAIL +test=reset_min +seed=2 +reg_period_ns=6.3: BENCH FAIL tile at stack 3, level 0 drives rt_out_data 3dba4e3cf4663c9fd2be10d6 without rt_out_valid at cycle 2349, in reset

The copy carries the mutant as ``if (!rst_q && m != 1)`` in the generate loop of the cells, which is the sign-off mutant's stuck condition for cell 1 alone. Survivors 21 (the register request synchronizer) and 4 (element 9's clock) still have no test, for the reasons above.

Release 1.3's draw
------------------

The rewritten units change the draw. Release 1.3's release run (run record Release sign-off run) left these survivors:

* top 0: ``rtl/irc_fp24_add.sv:95: bit 2 of a constant inverted in 'leading_zeros = 5'(WIDTH - i);'``, in the diagonal loader's new adder. The loading adds a positive value to a positive diagonal in every case of the top-level bench, so the sum never cancels and the leading-zero count stays small. The adder's unit bench (``tb/unit/run_unit.sh``, in CI) has cancelling operands. We applied the change to each of the 20 unrolled places of the loop in turn, bit 2 of ``WIDTH - i`` inverted, and ran the unit bench's 20,000 vectors of seed 1 on each copy: it failed on the 17 places i = 3 to 19 and passed on i = 0, 1 and 2, the counts 19, 18 and 17. The sign-off command names the mutant's multiplexer input as a four-bit constant, which only the places i = 4 to 19 have (counts 15 to 0), and the unit bench kills every one of those. We take that from the mutant's description and did not rebuild the sign-off's own mutant in the unit bench. The sign-off mutant check runs only the top-level bench, so it can't count this.
* top 23: the request synchronizer's reset, survivor 21 of release 1.2, for the reasons above.
* tile 4 and 91: as in release 1.2. 91 is killed by the return-bus monitor in ``make bench-step-time``, above.
