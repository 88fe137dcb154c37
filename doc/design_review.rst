Biela-IRC design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and who were given only the requirements and the plan. They worked concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across the tile boundary and the corners, the clock and power plans, and the hazards of the design. They recomputed its budgets and reported only faults that they could show, each with the case that fails. The plan was then fixed, and Biela-IRC specification holds the fixed version.

The following were checked and found to close: the elimination algebra, the weight and SINR formulas, the SRAM row map, the pivot-step loop count, the return path of about 300 um in one cycle, the IR split and the height of the control strip. For the algebra, a random Hermitian positive definite 16x16 matrix was inverted with the plan's update rules and real-part pivot, to within 6e-16.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Level L of every stack needs channel rows 4L..4L+3, which are held in SRAM L alone, but each stack's launch unit could read only the SRAM below it. Level 3 of stack 0 could not get rows 12 to 15.
     - high
     - A channel path along the strip carries the rows of SRAM L to level L of all four stacks.
     - test=workload and test=corners, which compare every weight bit-exactly with the model
   * - 2
     - The SINR needs H while every SRAM read port is busy with the next load, and the top kept no copy of H or W.
     - high
     - Level 0 drains one row of W every three cycles, stack by stack, while SRAM S pauses its load for 12 cycles to read its channel rows. The load takes 60 cycles, and a set is released only after those reads.
     - test=workload, which checks the SINR bit-exactly and measures ``inversion_cycles`` against 448, and test=apart with the streams one matrix apart
   * - 3
     - Four complex values and a 16-bit control field make a 208-bit beat, but the broadcast bus is 192 bits wide.
     - high
     - The bus has 192 data bits, a valid bit and, beside it, a drain-request bit. The control travels in the spare bits of a header beat (for a step, its reciprocal beat), and the other beats follow in a fixed order. An edge carries 296 pins.
     - test=workload, which checks every tile where it stands and whose 16 steps a matrix send the scaled-row beats in every order that a step can have, and ``scripts/pin_match.py``, which checks the abstract's pins against the RTL and the layout
   * - 4
     - In the weight product, 16 partial sums and 12 inverse elements were live at once in 16 element registers, and the sums from the level above had no register to land in.
     - medium
     - The tile keeps all four of its channel rows, works one element row at a time and writes the local sums in place. It captures the sums from above, and each return hop has its own wire segment.
     - test=workload at ``MS_CELLS`` 1 and 2, with every weight bit-exact
   * - 5
     - A compute reset alone, with the channel stream one matrix behind, lost one covariance and paired every later covariance with the previous H. A reset under back-pressure left a weight packet without ``tlast``.
     - high
     - ``rst_n`` is the reset of all three stream interfaces. The sources and the equalizer reset with it, and the next two packets after it form a pair.
     - test=reset_compute, in mid-traffic with the streams one matrix apart and back-pressure on ``wgt_``
   * - 6
     - A DIAG_LOAD write while a covariance packet streams in gave the first rows the old loading and the rest the new one, at a point set by the crossing.
     - high
     - The value is copied at the first accepted beat of each covariance packet.
     - test=registers, which writes DIAG_LOAD in every phase of a packet and checks against the model
   * - 7
     - The handshake outputs held their values for three to four cycles after ``rst_n`` fell. Beats were accepted and then dropped.
     - medium
     - A domain enters reset when its synchronizer output asserts, and the handshake registers are reset from that output directly. Biela-IRC interface, section Resets, states the entry delay.
     - test=reset_compute, test=reset_reg and test=reset_min, which check that no handshake completes from the stated cycle on, at each cycle of a transfer
   * - 8
     - A zero or negative pivot or a framing error showed only in a sticky register bit, read long after, and could not be tied to a matrix.
     - medium
     - The pivot, saturation and framing flags of each matrix ride in spare bits of its SINR beat. An early ``tlast`` fills the rest with zeros and a late one drops the extra beats. A packet always consumes one matrix.
     - test=corners with a zero pivot, a negative pivot and saturation, and test=framing with an early and a late ``tlast`` on each stream
   * - 9
     - 310 pins at 0.22 um do not sit on the 0.048 um M5 grid. At five tracks, with the M5 straps kept clear, they need 73.7 um of a 70 um edge.
     - medium
     - 296 pins at 0.192 um (four tracks), placed between the straps.
     - ``scripts/check_floorplan.py``, which checks the pin layer, side, pitch and north-south offsets
   * - 10
     - Four scaling lanes and a correctly rounded reciprocal put the pivot unit at 8,000 to 14,000 cells and the top at 23,000 to 30,000, against 18,000.
     - medium
     - Two scaling lanes, matched to the return rate. The top is estimated at 19,500 cells until the first synthesis replaces the figure.
     - First synthesis, cells of each unit against the size table of Biela-IRC specification
   * - 11
     - 335 ps to a tile's clock pin and 260 ps inside the tile meet the 595 ps insertion limit with no margin.
     - medium
     - 300 to 320 ps to a tile pin and 200 to 260 ps inside it. Tile registers are then reached between 500 and 580 ps.
     - ``scripts/clock_latency.tcl``, the latency and skew script, at SS over every register of both levels
   * - 12
     - The multiplier stage of the cell needs 900 to 1,000 ps against about 940 ps usable at SS, too close to call.
     - medium
     - A four-stage cell is allowed at two cells. The loop is then 20 cycles, and copies of the RTL with four-stage cells take 441 cycles an inversion at two cells and 539 at one, so at one cell they would miss the 480 allowed.
     - Placed timing at SS after the first synthesis and placement

Second review
-------------

The fixed plan was reviewed again in the same way, and four more cases were found.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 13
     - With ``wgt_tready`` held low, level 0 still gave up its rows of W in fixed slots during the next load, so rows that the output had no room for were lost. A last matrix, with no load behind it, had no slots to drain in.
     - high
     - Rows drain only when the weight output has room for them, and level 0 keeps every row until it has left. A last matrix drains with no load behind it.
     - test=backpressure, with long stalls in mid-packet and on the SINR beat, and a last matrix stalled with nothing behind it
   * - 14
     - The top's 2% IR-drop figure counted its own cells and the SRAMs but not the current that the tiles draw through the top's grid, although the tiles hold about 95% of the cells.
     - high
     - The top's figure counts each tile's own power from its sustained-workload run, which the sign-off command adds for every hardened block.
     - Static IR drop in the sign-off run of the top, after the tile's own sign-off run
   * - 15
     - A saturating rounding inside a tile, in the elimination or the weight product, had no path to the top, so the matrix's saturation flag missed it.
     - medium
     - Each tile keeps a sticky saturation bit, which it clears at the end of its weight product. The bits are ORed down the stack on one extra return pin, and the top collects the stack's OR in every cycle. A saturation seen after the weights are handed to the weight output reaches the weight output separately. The north and south edges carry 296 pins.
     - test=corners, with saturation inside a tile, and ``scripts/pin_match.py`` for the pins
   * - 16
     - The plan did not say whether flush to zero is judged before or after rounding. A result just below 2^-126 that rounds up to 2^-126 comes out differently in the two cases.
     - medium
     - Flush is judged after rounding, as Biela-IRC specification, section Arithmetic, states with an example.
     - The arithmetic unit benches, and test=corners

The last column names the test or run that must show each fix. Their results are recorded with the runs and in the sign-off report, not on this page, and a fix counts as verified only once its test or run has passed there.

Review of the design as built
-----------------------------

The changes that the design made to the plan (the drain-request bit, the saturation bit's clearing, the 18-cycle loop, every element through a cell, the weights held in level 0's beat registers during the next load, and the return bus's input budget) were reviewed in the same way, by a reviewer who had no part in them and was given only the requirements and the specification pages. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 17
     - The loop meets 20 cycles, but the timetable sets the step. At two three-stage cells step 10 takes 21 cycles (its loop is 17), and at four-stage cells steps 2, 6 and 10 take 22 to 23. The extra cycles go to the order of the row returns and the scaling lanes.
     - medium
     - The cause was the order of the scaled-row halves. Every rank sent the half with column ``ip`` first, so in step 10 the row tile at level 3 computed and returned columns 0 and 1 of row 11 second, at 2S + 12, while step 11 scales that level first, starting with column 12. Ranks 1 to 3 now send columns 0 and 1 first in every step, and a row returns in the order in which the next step reads it. At two three-stage cells the steps take 17 to 20 cycles (step 10 takes 20, and 19 fails the bench) and an inversion 391.9 cycles. At one cell the steps are unchanged at 19 to 23 cycles and 478.9. Four-stage cells were not run again. The change is to the tile's RTL and needs the next tile run.
     - The step-time monitor of ``make bench-step-time``, which failed every run at step 10 (21 cycles) before the change, and test=workload with every weight bit-exact
   * - 18
     - Four-stage cells with one cell a tile take 539 cycles per inversion, against the 480 that one cell allows.
     - medium
     - Four-stage cells are allowed with two cells only, as Biela-IRC specification, section Tile array, now states. The design uses three-stage cells and two cells.
     - ``make bench-one-cell`` (478.9 cycles at three stages)
   * - 19
     - The return bus's split adds up to 1141 ps with ``rt_out`` at 480 ps, so each tile's pass gets 161 ps and three passing tiles leave -3 ps at the top. The 150 ps share from the return port register to ``rt_out`` is bounded only loosely by the tile's constraints.
     - low
     - Fixed. Biela-IRC constraints, section Tile budgets, derives the split again from the routed tile and top: 240 ps from the return registers' clock pins, 165 ps a pass, 40 ps of channels, 45 ps of clock difference and 290 ps for the top's capture, which leaves 31 ps at SS. The tile's output delay is 376 ps, and a ``set_max_delay`` bounds the return registers' share, which the old 150 ps could not have met (294 ps measured).
     - The tile's sign-off slack on the pass and on the bound, the top's sign-off slack on the return bus, and its flat timing
   * - 20
     - The specification's pages contradicted each other on the edge pins, the saturation bit, the loop and the budget. Read by the older page, a saturation late in level 0's product was lost, and a row could be asked for with no room for it.
     - medium
     - The specification now describes the design as built. The tile array page states that a row is asked for only when the output has room, that the saturation wire is an OR chain in every phase, and when a matrix's flags are fixed.
     - test=backpressure, test=corners with its single-saturation matrices, and ``scripts/pin_match.py``
   * - 21
     - The flags of two matrices could meet in the weight output, one SINR beat held by back-pressure while the next matrix saturates late, with no rule for which beat a late bit joins.
     - medium
     - The weight output takes the next hand-off only after the previous SINR beat has entered its output buffer, with the flags fixed then. This was already so in the RTL and is now stated in the tile array page.
     - test=flags_overlap. The flags held in every case it made. A hold four beats before the SINR beat lost a row of W, because the weight output's allocation did not count the SINR beat's entry. The allocation now counts it, and the run passes.

Review of the return pass without a gate
----------------------------------------

The return pass without a gate, with the levels a window apart and two delay registers in each two-cell tile, was reviewed in the same way. The reviewer worked the sum windows, the drain and the constants through the tile array page cycle by cycle, and ran the top-level testbench on a copy of the RTL with the new pass, at two three-stage cells, two four-stage cells and one cell. Three faults were shown, and only one of them is caused by the new pass.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 22
     - After a compute reset during an elimination, the first weight packet that follows carries the covariance of one matrix with the channel matrix of the next. With ``test=reset_compute`` at seed 29, beat 0 of job 3 equals the model's result for covariance 2 with channel 3 and loading ``0x3d23d7``, and the run fails at cycle 1498. It fails in the same way on the release RTL, so the new pass does not cause it. At seed 47 the copy with the new pass fails at job 11 (covariance 10 with channel 11), because its resets fall elsewhere. The testbench was wrong, as section Finding 22 explains.
     - medium
     - Both testbench sources treat a beat taken on the edge at which the block enters reset as aborted, and the Resets section of Biela-IRC interface now says what happens to such a beat.
     - test=reset_compute at seed 29, one of the sign-off bench's runs, and seeds 1 to 599, which all pass
   * - 23
     - The tile's functional constraints still count 111 return registers, the 13 pass enables included. Synthesis of the copy with the new pass leaves 98 (96 data, valid, saturation), and reading the constraints on that netlist stops with ``98 of the 111 return registers found``, so the tile's flow would stop at the floorplan.
     - low
     - Generate the enables only in the one-cell build, drop them from the bound's pattern and count 98, in the same commit as the RTL.
     - The tile's flow through global placement in CI
   * - 24
     - The four-stage figures are out of date. The pages give 441 cycles on the gated pass and predict 444 without the gate, but a four-stage copy of the release RTL runs at 435.0 and a four-stage copy with the new pass at 438.0. The step order changed after the 441 was measured. The plan also says two delay registers where a four-stage tile has one.
     - low
     - Give 435.0 and 438.0 in the cycle budgets of the plan and the tile array page, and one delay register with four-stage cells in the plan.
     - test=workload on the four-stage copies

The following were checked and found to close. At two three-stage cells the valid sums leave level 3 in cycles 43 to 50 of the product, pass level 2 until 58 and level 1 until 66, and fill the top's return register from 44 to 67, as the tile array page states. No two levels send in the same cycle, so each level captures exactly the pair of the level above, and every weight matched the model. The hand-off came at 66, and the first drain request, held back by a load beat, went out at 69, so no halves were owed before 70. At two four-stage cells the windows lie at 52 to 59, 60 to 67 and 68 to 75, the hand-off at 75 and the first request at 77. With one cell the gated pass keeps the windows from 75, 81 and 87 on their own segments, and no sum reached the top. The constants agree with the page at S = 3: ``PRODUCT_HOP`` 8, ``ADD_FIRST`` 56, ``PRODUCT_TILE_END`` 73, ``PRODUCT_DONE`` 76, ``PRODUCT_DRAIN_START`` 66 (75 at S = 4, 95 with one cell), and the sequencer's hand-off at 74 and end of the product at 86, in its own count from 8 cycles before the header. The first drain rule is one cycle stricter than it needs to be, because a row's second half is read at h + 5. The closest load is still row 0 of level 3, read last for cycle 42 and overwritten at the end of 46. The workload ran at 397.9 cycles, and test=backpressure, test=flags_overlap, test=corners and test=reset_min passed. In 66 seeds of test=reset_compute, 33 resets fell inside a product, from 5 cycles before its header to cycle 74, among them cycles 46, 53, 56, 57, 66 and 67 inside the windows, and every matrix after them matched the model until a reset of finding 22. The change removes the return bus's difference from flat timing but not the 10.2 ps of the broadcast bus, and the copy was not taken through the flow.

Finding 22
~~~~~~~~~~

The failing case was ``test=reset_compute`` at seed 29, where beat 0 of job 3 matched the model's result for covariance 2 with channel 3 (loading ``0x3d23d7``) and the run failed at cycle 1498. The testbench was wrong, not the design. ``rst_n`` fell at cycle 615 while matrix 0 was in its elimination from buffer set 0. Set 1 held channel 1 whole and 63 beats of covariance 1, the channel source held beat 0 of channel 2 against a low ``chan_tready``, and the covariance source presented the last beat of covariance 1. The block took that beat on the edge at which it entered reset (cycle 617), which the interface allows, and then dropped everything it held. On that same edge the testbench restarted both sources at matrix 3. The covariance source, whose wait had already seen ``cov_tready`` high, returned a tenth of a cycle later without checking for the reset, counted covariance 1 as sent and set its next matrix to 2. After the reset the block took covariance 2 and channel 3 as its first packets and paired them, as the Resets section requires, while the model expected matrix 3. The rule did not say that a beat can still be taken on the entering edge or what a source must do then.

The fix is in the testbench alone. Both sources now treat a beat taken on the entering edge as aborted and start again where the reset put them. The Resets section of Biela-IRC interface now states that such a beat is transferred and dropped, that packets taken whole before the reset give no weights, and that both sources must start again from the same matrix, with this case as its example. The RTL is unchanged. ``test=reset_compute`` at seed 29 is now one of the sign-off bench's twelve runs, in place of seed 1, which ``scripts/bench_cells.sh`` still runs. With the old testbench seeds 29, 209 and 317 of seeds 1 to 599 failed in this way, and with the new one all 599 pass. Seed 47, which fails on the RTL with the return pass without a gate, passes on this RTL with either testbench, and it passes on that RTL with the new testbench. The top's sign-off checks ``bench``, ``coverage`` and ``mutants`` passed with the new list.

Review of the SRAM pairs
------------------------

Release 1.1 moved the SRAMs into pairs at the two ends of the strip. That floorplan was reviewed by a reviewer who had no part in it and who was given the requirements, the floorplan pages and the strip's traffic record. The reviewer worked the stream inputs to both pairs, the launch and return traffic of each stack, the weights out on the east edge, the register port and the clock on the south edge, and the strip's power grid through the routed build of release 1.1, and timed each path at SS on that build.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 25
     - The IR check passed on a feed that no bump array can give. Besides the 40 um array from x = 7.68 (VDD) and 25.08 um (VSS), the configuration held a VDD column at 347.68 um, 2.6 um from the VSS column at 345.08 um, so two 16 um bumps overlapped, and a VSS column at 365.08 um. Without the two extra columns the router's static analysis read 19.2 mV (2.75%) at SRAM 3's VDD pins, with the strip's cells left out, against the top's 2%. The nearest VDD column, at 327.68 um, stood 9 to 33 um from the east pair.
     - high
     - The feed points are generated from one origin and pitch by a script that fails on bumps that touch and on a column with no strap of its net under it, and the configuration holds its output. The floorplan stands the east pair with its channel on the last VDD column inside the array (x = 327.68 um), as the west pair stands on the first, and keeps the strip's logic out of the rows east of it.
     - ``make check-floorplan-top`` (bump map), the IR check of the release run
   * - 26
     - The drop is given in percent of the typical corner's 0.70 V, while the specification's targets are stated at SS, 0.63 V. The pages never said which supply the percentage is of.
     - low
     - Every IR figure names its corner. The sign-off command's IR check runs at the typical corner. Release 1.2's floorplan was also run at SS, on a build before its port buffers were added, where VDD drops 1.85% and VSS 1.48% with each tile at 10.44 mW. Without the rows east of the east pair kept empty, VDD dropped 2.13% there at SS.
     - The IR check of the release run at TT, and ``signoff run ... --only power,ir`` at SS (run record biela_irc static IR drop, section A bump map that an array can give)
   * - 27
     - The clock figures of the floorplan page and the plan were those of an earlier tree. The strip's target is 520 ps, not 540 ps, the strip's registers arrive at 540.5 to 554.5 ps, not 559 to 574 ps, and the SRAM clock pins at 540.3 to 545.1 ps, not 584 to 589 ps. The trunk's foot has two delay stages, and the root is the centre of the tile clock pins. The page also had the SRAM clock's effect on hold the wrong way round.
     - low
     - The Clock tree section of Biela-IRC floorplan and the plan's margins take the figures of the routed build and say what a later SRAM clock costs on each path.
     - ``make block-latency``
   * - 28
     - "No stack's traffic crosses another stack's SRAM" does not hold. 90 of SRAM 0's nets cross SRAM 1's column, and 133 of SRAM 3's cross SRAM 2's, most of them on M6. The crossing counts were quoted three ways.
     - low
     - The floorplan page says that the outer SRAM's nets cross the inner one on M6 and that the channel keeps the pin edges clear, with one crossing count and its run.
     - ``scripts/strip_traffic.py`` on the routed build
   * - 29
     - The strip's row area was overstated by 486 um2, because the row pieces under 14 um beside each pair are dropped but were not counted in the keep-out, so the strip's densities read 3% low.
     - low
     - The floorplan script sums the rows as they are cut, which gives exactly the rows of the floorplan database. The strip's height is unchanged.
     - The floorplan script against the floorplan's DEF
   * - 30
     - The plan quoted the tile's own drop as 0.42%, where the release figures give 0.28%.
     - low
     - The plan quotes the release run's figure.
     - The tile's IR check of the release run

No fault was found in the stream inputs (``cov_*`` +116.8 ps and ``chan_*`` +55.2 ps of setup slack at SS, the loader's writes to SRAMs 2 and 3 +463 ps or more), the launch and return traffic (+398.9 ps or more), the weights out past the east pair (+130.2 ps), the register port (about +2.1 ns), the clock (insertion 536.6 to 564.9 ps, block skew 28.3 ps) or the current in the strip's straps (at most 5.7 mA on M9 and 4.3 mA on M8, for which neither the specification nor sign-off sets a limit). The track use on M6 over the SRAMs is at most 220 of 525 tracks. These figures are of the routed build of release 1.1.

Spare cells
-----------

Release 1.4 adds spare cells to both levels (Biela-IRC floorplan, section Spare cells). The cases below are the ways in which such cells are commonly lost or left unusable, each held by a check of the release run.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 31
     - A spare flop marked ``dont_touch`` is a sink that the tree builder may not change, and the tree builder stops on it, so no clock tree is built, or the flop is left off it.
     - high
     - Only the combinational spares, the tie cells and the low nets are marked. The spare flops stay free, and each joins its clock port's own net when it is made, so that it becomes a sink of the ungated branch.
     - ``make check-spares-tile`` and ``make check-spares-top`` trace every spare flop's clock back to its port through buffers and inverters alone. ``make check-tile`` and ``make block-latency`` time the spare flops among the registers.
   * - 32
     - Spares made after the chains are stitched stay off every chain, because the stitching step collects only the scan flops that exist then. A spare flop is then never tested, and a flop that an ECO takes into use is not scanned.
     - high
     - The spares are made in the stitching hook, after the first global placement and before the flops are collected.
     - The spare checks follow every spare flop's chain from a ``scan_in`` port to a ``scan_out`` port. ``make scan-sim-tile`` and ``make scan-sim-top`` shift through every chain with the spare flops in it.
   * - 33
     - Spare inputs tied to VDD or VSS directly stay open in the layout, because the router does not join signal pins to the supply grid, and an open gate leaks and may switch.
     - medium
     - A tie-low cell in each cluster drives every spare input on a net of its own.
     - The spare checks fail on a spare input that is open or on a supply net. The sign-off command's LVS and electrical checks trace the tie nets.

The metal-only ECO of release 1.4.1
-----------------------------------

Release 1.4.1 adds STATUS bit 7 to release 1.4 by connecting spare cells in metal (Biela-IRC release notes, section Release 1.4.1). The cases below are the ways in which such an ECO commonly goes wrong without a visible failure, each held by a check of that release's run. Release 1.5 puts bit 7 into the RTL and a new layout, and these checks run with the ECO at commit 68b9dbd.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 34
     - The base is rebuilt from sources that already hold the change, so the "release 1.4" that the ECO starts from is a new full layout, and the ECO's comparison with it says nothing about the released masks.
     - high
     - ``rtl/``, the model, the benches, the flow scripts and release 1.4's configurations stay as they were at v1.4. The change is a patch in ``eco/``, which ``make eco-src`` applies to a copy in the build folder, and only the ECO's synthesis, benches and configuration read that copy.
     - ``make eco-bench-unpatched`` fails the new benches on ``rtl/`` (bit 7 missing), and ``make check-base-digest`` holds the rebuilt base to release 1.4's digests before the ECO stage runs.
   * - 35
     - The frozen check compares the ECO's layout with itself, because its start is the ECO's own output or a copy of it, so it passes whatever the ECO moved.
     - high
     - ``[frozen] start`` names the base variant's final DEF (``results/asap7/biela_irc/base``), which the ECO stage reads and never writes; the ECO writes the variant ``eco`` in its own folder.
     - Release fault ``eco_cell_moved`` of the ECO's configuration moves one spare by one site in the stage's splice, and ``frozen`` must fail on it.
   * - 36
     - The ECO's detailed route moves neighbouring nets and clock trunks (the router reroutes every net it reads), so layers that should be unchanged change, and the clock tree's timing with them.
     - high
     - The router's session reads a DEF in which every unchanged net, the clock nets among them, is special wiring with its shapes as they were; it routes only the changed nets, on M2 and M3, and a net that only gains pins keeps its wires and gets a branch. The new wires alone are spliced into the base's DEF.
     - ``frozen`` with ``layers`` V3 to Pad and ``keep`` ``clock_tree``; ``make eco-stage`` counts the nets that differ from the base (``eco_def.py compare``) and fails on a router violation near a new wire (``eco_def.py route-check``); ``make eco-latency``.
   * - 37
     - The rebuilt base differs from the released masks (another tool version, a changed script, a seed), so the ECO is drawn on a layout that was never taped out.
     - high
     - The ECO stage starts with ``make check-base-digest`` against the digests committed at v1.4 (every instance with its master, place and orientation, the pins and die, and a hash of each GDS layer) and stops on any difference.
     - ``make check-base-digest`` (a step of the ECO stage) and ``make base-digest-faults``, which plants a moved cell, a changed layer and a renamed cell in copies and must see each named.
   * - 38
     - The new bit's flop is taken from the ``clk_reg`` spares beside the register front end, which makes a crossing from ``clk`` that no scheme lists, so the bit can be read while it changes.
     - high
     - The stage takes a spare flop only on the new register's own clock, traced from the spare's clock pin back to its port, the nearest to the registers of the new register's module: ``spare_file_dff_3`` on ``clk``.
     - ``eco_logic.py`` stops when no spare flop on the register's clock is left. The sign-off command's ``crossings`` and ``equiv`` checks of the ECO's configuration (each register's clock and edge) see a flop on the wrong clock.

Release 1.5
-----------

Release 1.5 is a new layout of the top with STATUS bit 7 and the busy repair in its RTL (Biela-IRC release notes, section Release 1.5). The cases below come from the repair and from the metal-only ECO that was tried for it first.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 39
     - A lone matrix: in the cycle after its SINR beat is written into the weight output's buffer, busy is 0 and the pivot flag not yet set, so a STATUS read there returns 0x00. Firmware that polls for idle then reads the flags and DONE_COUNT before the matrix has moved them.
     - high
     - Busy also holds while any buffer entry holds a beat (``active || wgt_tvalid || (|entry_full)`` in ``irc_weight_out``).
     - ``tb/biela_irc_busy_tb.sv`` (``make status-benches``): a STATUS read in every cycle of the drain, with the SINR beat taken at once and held, and random traffic in which busy may fall only with nothing in flight. It fails on release 1.4's RTL (run record STATUS busy while a lone matrix drains).
   * - 40
     - The same kind of gap at another hand-over (loader to buffer set, buffer set to sequencer, sequencer to weight output), shown only where no other unit is busy.
     - medium
     - None needed: the random-traffic test of ``biela_irc_busy_tb`` judges every fall of the top's busy over 32 matrices a seed and found none but row 39's.
     - ``make status-benches``, seeds 1 to 3.
   * - 41
     - The ECO stage finds the changed points by simulating both netlists on random register states, so a change that shows only under a rare condition (here a read with every other busy term at 0) is left out of the change list, and the stage reports success.
     - high
     - Not fixed in the stage, which is outside the build from release 1.5. A change is put in metal only if the ECO's own sign-off configuration, whose equivalence check proves the ECO's layout against the patched netlist, passes.
     - The stage's run with the busy patch (run record STATUS busy while a lone matrix drains, section Metal-only ECO tried first).
