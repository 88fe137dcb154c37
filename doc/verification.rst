Biela-IRC verification
======================

The top-level testbench drives Biela-IRC only at its ports. Each run reads a case file that the reference model writes into ``tests/cases``, sends the covariance and channel packets, and compares every weight beat, the SINR beat and its flags included, bit for bit with the model's. The register master and the stream sources follow the rules of Biela-IRC interface, and the bench checks the stream and register-port rules and the reset windows in every cycle. The tile's sign-off uses the same bench with ``dut.u_tile_s0_l0`` as the tile.

Runs
----

The sign-off bench has the twelve runs of the design description. Three more checks need the project's own script, ``scripts/bench_cells.sh``, because the sign-off bench allows twelve runs and may not look inside the design.

========================================  ===============================================================================
Run                                       What it checks
========================================  ===============================================================================
``test=workload``                         Twelve matrices with ``wgt_tready`` high, the cycles per inversion against the tile array's budget (398, or 479 with one cell), the counters
``test=backpressure``                     Random and long stalls of ``wgt_tready``, a stalled SINR beat, a matrix stalled from its first beat
``test=framing``                          Early and late ``tlast`` on both streams, the framing flags and the sticky bit
``test=corners``                          Zero and negative pivots, saturation in the loading, the elimination, the product and the SINR, flush boundaries, every tile cell and scaling lane saturating alone
``test=registers``                        Reset values, unmapped addresses, requests held 1 to 8 cycles past ``reg_ack``, CTRL.enable, DIAG_LOAD timing against the first beat, W1C bits
``test=apart``                            Covariance and channel packets one matrix apart in both directions
``test=reset_compute`` (three seeds)      ``rst_n`` alone in mid-traffic, with the register port busy, and an access right after it. Seed 29 takes the last beat of a covariance packet on the edge that enters reset (seed 1 script only)
``test=reset_reg`` (two seeds)            ``rst_reg_n`` alone with requests in flight, and an access right after it
``test=reset_min`` (two seeds)            Both resets at their minimum lengths, alone and together, in each cycle of a register transfer
``test=flags_overlap``                    SINR beats held while the next, loaded matrix saturates in its product or SINR (script only)
Step-time monitor                         Every step's cycles from header to header at the broadcast input of level 0, stack 0 (script only)
========================================  ===============================================================================

``make bench-step-time`` runs the twelve runs, ``test=flags_overlap`` and ``test=reset_compute`` at seed 1 with two cells, the step-time monitor and the return-bus monitor, and it is a CI step. ``make bench-one-cell`` runs them with one cell, where the monitor only prints the steps.

The step-time monitor is bound into the tile and finds the headers as a tile does, by counting the valid beats of each phase. With two cells a step over 20 cycles fails the run, as requirement 4 asks. Before the timetable's fix every run failed at step 10, which took 21 cycles (run record Step time of the elimination). Since the fix every step takes 17 to 20 cycles and the 14 runs pass.

The return-bus monitor is bound into every tile and checks the rule of Biela-IRC tile array, section Buses and beats, at ``rt_out``: no data without valid, outside reset and from the third edge of a reset on. The return bus is the OR of the levels' port registers, so a tile that breaks the rule corrupts the value of another level. The monitor fails ``test=reset_min`` at seeds 1 and 2 on a copy of the RTL in which cell 1's result pipelines keep no reset (the sign-off mutant that survived as 32 at the top and 91 at the tile), because a return still in the pipeline reaches ``rt_out_data`` during the reset. On the RTL it passes all 14 runs of ``make bench-step-time`` and ``test=reset_compute``, ``test=reset_min`` and ``test=reset_reg`` at seeds 1 to 12.

The ``flags_overlap`` run pairs a plain matrix with one that saturates only in its weight product or its SINR, and holds ``wgt_tready`` low for 900 cycles while the second matrix completes. The model's flags are those of each matrix alone, so a late saturation that joins the previous SINR beat shows as a mismatch. On the RTL before its fix the run failed at its second hold, which starts at beat 12 of matrix 2, before that matrix's SINR beat can enter the output buffer. Beat 13 of matrix 2 then came out as row 0 of matrix 3's W, because the weight output's allocation did not count the SINR beat's entry and asked for the next matrix's first row into a full buffer. With that hold moved to the SINR beat, all seven matrices matched, flags included, so the rule for the flags held and the fault was the lost row. The allocation now counts the SINR beat, and the run passes.

In ``test=reset_compute`` both sources start again after each reset at the matrix after the last one that either had started, and the model expects that matrix first. A beat that the block takes on the edge at which it enters reset is dropped with its packet, as Biela-IRC interface, section Resets, states, so the source counts it as aborted. Before that was so, a covariance source whose last beat fell on that edge went on with the next matrix and fell one behind the channel source. Among seeds 1 to 599 this happened at seeds 29, 209 and 317, and seed 29 is in the sign-off list for that reason (Biela-IRC design review, finding 22).

STATUS benches
--------------

The locked bench reads STATUS through a mask and never in the cycle before an SINR beat is offered, so three benches of our own hold STATUS, and ``make status-benches`` runs them in CI and in ``make signoff``:

================================================  ===============================================================================
Bench                                             What it checks
================================================  ===============================================================================
``tb_status_channel_framing`` (seeds 1 to 3)      The register file alone against a reference, bit 7 and bit 6 from each flag, clears bit by bit, the flag in the cycle of a write of 1, ``rst_n``, random traffic; and the counters' long run
``biela_irc_framing_tb``                          Five matrices through the top with misframed packets on either stream, bits 6 and 7 with and without matrices in flight
``biela_irc_busy_tb`` (seeds 1 to 3)              A lone matrix drains with the SINR beat taken at once and held, with a STATUS read placed in every ``clk`` cycle from 8 before the SINR beat's write to 3 after its acceptance: 0x01 up to acceptance, 0x10 after, DONE_COUNT 1 at the first idle read. Then 32 matrices of random traffic and back-pressure, in which busy may fall only with nothing in flight and rise only after an input beat
================================================  ===============================================================================

The busy bench places each read by giving ``clk_reg`` a new phase in the reset before the run, and it reads the register file's access strobe to prove that a read was performed in every cycle of the window. It fails on release 1.4's RTL, at the read one cycle after the SINR beat's write (run record STATUS busy while a lone matrix drains). ``make reg-file-mutants`` draws mutants of the register file against ``tb_status_channel_framing`` at four seeds (two in CI). Its survivors are the high bits of DONE_COUNT and of the cycle counter, which no run reaches. The top's sign-off mutants run against the locked bench only, so a mutant of the busy term, if drawn there, would survive.

Equivalence with release 1.2
----------------------------

Release 1.3 rewrote the pivot unit's scaling lanes, the diagonal loader and the tile's shared cell bits, and changed when the stream skid register's data registers load. Each changed unit was checked against release 1.2's RTL by the equivalence checker before it entered the flow (``make equiv-rtl``, run record Equivalence of release 1.3's RTL with release 1.2). The tile, the stream writer with the new adder and the skid register (with its data compared while valid) were proved. The pivot unit and the whole loader with both receivers got no answer, and they rest on simulation: the release's pivot unit and the new one side by side for 200,000 random cycles (``make equiv-rtl-sim``), the unit benches against the model and the top-level bench.

Mutant survivors
----------------

The sign-off mutant check left four survivors in its earlier runs, and a fifth and a sixth in later runs of the top. We reasoned about each from Biela-IRC interface and Biela-IRC tile array. The fifth now fails the workload run, and the sixth the registers run. For the other four we found no legal stimulus that shows them, so they have no new test. Release 1.2's release run left exactly these four (survivors 21 and 32 of the top, 4 and 91 of the tile), and we checked each again on a copy of the RTL with the mutant applied by hand, as the last paragraphs of this section describe.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Level
     - Survivor
     - Outcome
   * - Top
     - ``rst_n`` stuck at 1 in the reset of ``u_regs.u_crossing.u_req_sync.stage_first``
     - Stays. The request is served one cycle earlier after ``rst_n``, which the interface allows.
   * - Top
     - ``rst_q`` stuck at 1 in the reset of ``g_cell[1].pipe_write`` (tile ``u_tile_s0_l2``)
     - Stays. The pipeline empties during any legal ``rst_n``, and the load overwrites what it wrote.
   * - Tile
     - Clock inverted at the ``CLK`` pin of ``u_elements.g_element[9].u_gate.u_icg``
     - Stays. The register changes half a cycle early, and no read falls in the cycle of a write.
   * - Tile
     - ``rst_q`` stuck at 1 in the reset of ``g_cell[1].pipe_return``
     - Stays. The pipeline empties while the return port register is held in reset.
   * - Top
     - ``state == PRODUCT`` stuck at 0 in ``u_sequencer.load_allowed``
     - Caught by ``test=workload``. The next load waits for the product to end, and a matrix takes 427 cycles against the budget of 398.
   * - Top
     - The value after ``ack_q <= 1'b0;`` stuck at 0 in ``else if (cross_req && ack_sync)``, in the logic of ``u_regs.u_frontend.ack_q``
     - Caught by ``test=registers``. ``reg_ack`` is high for one ``clk_reg`` cycle and falls while ``reg_req`` is still held.

Without its reset, the synchronizer's first stage keeps sampling the request during ``rst_n``. A request that is pending across the reset is then seen one ``clk`` cycle earlier when the reset ends, and it is still served once and only after the reset has ended. The interface gives no earliest cycle for the access or the acknowledge, and the one cycle is inside the uncertainty of the asynchronous crossing, so no legal stimulus can tell the two apart at the ports. A DIAG_LOAD write pending across the reset is no exception, because the rule for the first packet it applies to counts from the moment the write reaches the ``clk`` domain, which the ports do not show. The mutant also moves by one ``clk`` cycle the window in which a request that ``rst_reg_n`` abandons just after ``rst_n`` ends is still performed. A DIAG_LOAD write abandoned in that cycle takes effect with the mutant and not without it, and the interface allows both outcomes for an abandoned write, as it must for any crossing between the two clocks.

The destination pipelines beside a cell (``pipe_write`` and ``pipe_return``) are S = 3 flops deep and are fed only while ``op_valid`` is set, which the tile's reset clears. Without their own reset they empty within three cycles of the reset's start. ``rst_n`` is at least 16 cycles long, so the stale bits leave while the tile is still in reset. A stale write lands in an element register, and the load that must follow a reset writes all 16 elements before the next elimination reads any. A stale return reaches the return port register while that register is held in reset. Only a reset shorter than four cycles could show either mutant, and such a reset is not legal.

The load of the next matrix may start during the weight product, as the tile array page states under Load, drain and SINR. Without that, the sequencer starts the load only after the hand-off, and every result stays the same, but the workload run measures 427.0 cycles per inversion instead of 397.9. That is still inside the 448 of the interface, so the workload run now also holds the measured figure to the budget of the tile array page (398 cycles with two cells, 479 with one), and fails above it.

With its clock inverted, element 9's register captures on the falling edge of ``clk``, with the enable of the same cycle. It takes the value it would take on the next rising edge and shows it half a cycle early. In a simulation without delays this changes a result only if the element is read on the rising edge at which it is written. The elimination and the product run on a timetable that does not depend on the data, so every run exercises the same read and write cycles, and the only alignment that the stimulus can move is that of the next load against the product. The load starts no earlier than in ``test=workload``, where the covariance is always ready, and a later start moves level 0's writes away from its last reads. We injected this change into a copy of the RTL (element 9 of every tile) and ran the twelve runs and ``test=flags_overlap``. The twelve runs passed, and ``test=flags_overlap`` failed on the lost row described above, at the same beat as without the change. The change would show in timing analysis of the layout as a half-cycle path.

The front end's ``ack_q`` is set in the branch ``cross_req && ack_sync`` and otherwise keeps its value until ``reg_req`` is low. Synthesis reads that branch as an OR of its condition with the value of the inner branch (``ack_q``, cleared once ``reg_req`` is low), and the mutant holds that inner value at 0. ``ack_q`` then follows ``cross_req && ack_sync`` alone, so ``reg_ack`` falls one cycle after it rises. Under Biela-IRC interface, Registers, ``reg_ack`` stays high until the master drops ``reg_req``, and the master may hold ``reg_req`` as long as it likes. Our master dropped ``reg_req`` in the first cycle after it saw ``reg_ack``, which is the cycle in which the mutant's ``reg_ack`` falls anyway, so the bench's rule that ``reg_ack`` never falls while ``reg_req`` is high could not fire. The earlier mutant checks reported it caught by ``test=reset_min`` (seed 2), and the latest one reported it surviving. The registers run now holds a DIAG_LOAD write, its read-back and an ID read 1 to 8 cycles past ``reg_ack``, and the master checks in each held cycle that ``reg_ack`` is high and ``reg_rdata`` unchanged.

For release 1.2 we looked once more for a test that kills the four survivors, in particular a reset in mid-traffic while the synchronizer or a cell's pipeline holds a request or a beat, followed by traffic. We applied each mutant by hand to a copy of the RTL and ran the top-level testbench on it with many seeds. Every run passed on each copy, as on the RTL itself:

==========================================  ============================================  ========================================================================
Survivor                                    Mutant as applied                             Runs, all passing on the copy and on the RTL
==========================================  ============================================  ========================================================================
Top 21, ``stage_first`` reset               ``u_regs.u_crossing.u_req_sync`` only         ``reset_compute`` and ``reset_min`` seeds 1 to 60, ``reset_reg`` 1 to 20
Top 32, ``pipe_write`` reset                Cell 1 of tile ``u_tile_s0_l2``               The same 140 runs
Tile 91, ``pipe_return`` reset              Cell 1 of tile ``u_tile_s0_l0``               The same 140 runs
Tile 4, element 9's clock inverted          Element 9 of every tile                       ``backpressure``, ``framing``, ``apart``, ``reset_compute`` and ``reset_min`` seeds 1 to 30, ``registers`` and ``corners`` 1 to 3, ``flags_overlap`` 1 to 3, ``workload``
==========================================  ============================================  ========================================================================

The runs do reach both pipeline faults. A count added to copies of the tile, over ``reset_compute`` and ``reset_min`` at seeds 1 to 15, showed that cell 1's ``pipe_write`` of ``u_tile_s0_l2`` held a write in 152 cycles of reset with the mutant and ``pipe_return`` of ``u_tile_s0_l0`` a return in 28. On the RTL, which clears both on the first edge of reset, the counts were 42 and 9, all in that first cycle. The stale writes land in elements that the next load overwrites whole, and the stale returns reach the return port register while its valid bit is held in reset, as argued above.

For element 9 we counted in every tile, over 105 runs of seven tests, the cycles in which it is written and the cycles in which a cell or the return port reads it. No read fell in the cycle of a write. The closest pairs were a read one cycle after a write and a write four cycles after a read, and these distances were the same in every run, which bears out the fixed timetable. The mutant can only show where the two meet in one cycle.

Release 1.4.1
-------------

Release 1.4.1 adds STATUS bit 7 as an ECO, so the frozen RTL and testbenches stay as release 1.4 has them. The patch in ``eco/`` changes the register file and adds two testbenches, and ``make eco-src`` applies it to a copy in ``build/eco/src``. The locked top-level bench reads STATUS through the mask 0x77 and the model gives each matrix's flags, not STATUS, so neither needed a change for bit 7.

=================================  ==========================================================================================
Testbench                          What it checks
=================================  ==========================================================================================
``tb_status_channel_framing``      The register file alone, cycle by cycle. Bit 7 from a channel flag and not from a covariance flag, bit 6 from both, write 1 to clear bit by bit, a flag in the cycle of the write of 1, writes that must not clear (other bits, other addresses, no access), STATUS with matrices in flight, ``rst_n`` and a flag during it. Then 4,000 cycles of random traffic with random resets and about 78,000 cycles for the counters, against a reference register file. A run of its own (``+test=counters``) takes DONE_COUNT and LAST_CYCLES through bit 19.
``biela_irc_framing_tb``           The top at its ports. Bits 7 and 6 and the SINR beat's flags after a channel packet that ends early or late and a covariance packet that ends early, the write 1 to clear, a read with a matrix held in flight by ``wgt_tready``, and ``rst_n``.
=================================  ==========================================================================================

``make eco-bench`` runs both on the patched copy, and ``make eco-bench-unpatched`` runs them on release 1.4's RTL, where both must fail. ``make eco-signoff`` runs the locked bench's twelve runs on the patched copy (``signoff/biela_irc_eco.toml``), and ``make eco-mutants`` draws mutants of the register file against the unit bench (``signoff/irc_reg_file_eco.toml``). CI runs all four, with two draws of mutants.

The ECO's layout is checked as a layout: the sign-off command's equivalence check proves the ECO's netlist equal to the patched RTL's synthesized netlist, its RTL check compares it with the patched RTL, and its frozen check holds it to the rebuilt release 1.4. The stage's scripts have a test of their own, ``make eco-selftest`` (``tests/eco/``), which CI runs first in its ECO step: a hand-written routed base with one spare cluster and a patched netlist that adds a register and changes another's next state go through the logic, edit, splice and compare steps, with 51 checks on their results, and five bad inputs (no spare flop on the register's clock, a register dropped, a router violation on a new wire, a router DEF without a changed net, a planted move of an unknown cell) must each fail with its message. It needs neither the router nor the routed top.

What was run
------------

With the return pass open in the two-cell tile, ``make bench-step-time`` passes its 13 runs at 397.9 cycles per inversion, with no step over 20 cycles, and ``make bench-one-cell`` passes them at 478.9. We also ran the 13 runs on a copy of the RTL in which every tile stops the simulation when a cell reads the last delay stage without the stages' clock gate having been open in the two cycles before. It never stopped, and each level of each stack made 112 such reads in the workload run. The sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` pass at both levels with the same survivors as before. Neither draw of 30 mutants hit the delay stages or the pass.

``test=reset_compute`` at seeds 1 to 599 with the old and the new testbench (596 and 599 pass, run record Compute reset on the entering edge), ``make bench-step-time`` with the new testbench (14 runs pass, 391.9 cycles per inversion), and the top's sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` with seed 29 in the list.

For release 1.2's survivors, the runs on the hand-made copies in the table under Mutant survivors, and the sign-off checks ``lock``, ``design``, ``bench`` and ``mutants`` at both levels on the release's RTL. Both passed, the top with survivors 21 and 32 and the tile with 4 and 91 (run record Mutant survivors of release 1.2).

``scripts/bench_cells.sh`` with two cells after the held requests were added, on the current RTL (13 runs pass, 391.9 cycles per inversion) and on a copy of the RTL with the ``ack_q`` mutant (its ``else if (ack_q && !reg_req)`` made a plain ``else``, which is the same logic). On the copy, 12 runs pass and ``test=registers`` fails at cycle 936 with the first held request. With the bench before that change, all 13 runs passed on the copy. The sign-off mutant check was not run after this change.

``scripts/bench_cells.sh`` with two cells, where the twelve runs failed at step 10 of their first elimination before the timetable's fix and the 13 runs pass after it, and with one cell, where the twelve runs pass at 478.9 cycles per inversion. ``test=flags_overlap`` on the RTL before the allocation fix (fails), with its second hold moved to the SINR beat (passes), and after the fix (passes). The budget check of ``test=workload`` on the current RTL (passes at 397.9) and on a copy whose sequencer starts no load during the product (fails at 427.0).

The sign-off checks ``lock``, ``design``, ``bench`` and ``mutants`` were run at both levels before the budget check was added. Both passed their bars. The top left survivors the synchronizer and ``pipe_write`` survivors and the sequencer's ``load_allowed``, and the tile left the clock gate and ``pipe_return`` survivors. Not run: the tile's mutant check after the budget check, ``test=flags_overlap`` and the budget check with one cell, and ``scripts/bench_cells.sh`` after the budget check.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off run
     - Result
     - Survivors
   * - Top, ``lock,design,bench,mutants``
     - PASS, mutants in 966 s
     - ``stage_first`` reset, ``pipe_write`` reset, ``load_allowed``
   * - Tile, ``lock,design,bench,mutants``
     - PASS, mutants in 202 s
     - Element 9's clock, ``pipe_return`` reset
   * - Top, ``lock,design,bench,mutants``, with the budget check
     - PASS, mutants in 856 s
     - ``stage_first`` reset, ``pipe_write`` reset (``load_allowed`` caught)
   * - Tile, ``lock,design,bench,coverage,mutants``, return pass open
     - PASS, 29 of 30 mutants and 19 of 20 control mutants caught, one more proved equivalent
     - Element 9's clock, ``pipe_return`` reset
   * - Top, ``lock,design,bench,coverage,mutants``, return pass open
     - PASS, 28 of 30 mutants and 20 of 20 control mutants caught, two more proved equivalent, mutants in 846 s
     - ``stage_first`` reset, ``pipe_write`` reset
   * - Top, ``lock,design,bench,coverage,mutants``, with ``test=reset_compute`` at seed 29
     - PASS, 28 of 30 mutants and 20 of 20 in control logic, lines 99.0%, branches 99.2%, mutants in 997 s
     - ``stage_first`` reset, ``pipe_write`` reset
