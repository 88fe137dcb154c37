Step time of the elimination
============================

The step time is the number of ``clk`` cycles from one step's header to the next header at the array's broadcast input, as the Biela-IRC tile array page defines it under Step length. Requirement 4 allows 20 cycles. We measure it with a monitor (``tb/irc_step_monitor.sv``) that is bound into every tile and acts at level 0 of stack 0. It finds the headers the way a tile does, counting the valid beats of each phase, and it closes step 15 at the product header. With two cells a tile, a step over 20 cycles fails the run. With one cell it only prints the steps.

The sign-off bench may not look inside the design, and its design check rejects the bind (``bench/inside``), so the monitor is not in the sign-off bench. ``scripts/bench_cells.sh`` builds the top-level bench with the monitor and runs all 12 runs. ``make bench-step-time`` runs it with two cells and is a CI step, and ``make bench-one-cell`` runs it with one.

Result on the RTL before the timetable's fix
-------------------------

With two cells every run fails at step 10, 21 cycles after the header of step 10. The workload run printed:

::

   STEP 0: 18 cycles
   STEP 1: 17 cycles
   STEP 2: 20 cycles
   ...
   STEP 9: 17 cycles
   STEP 10: 21 cycles
   BENCH FAIL step 10 took 21 cycles from header to header, over 20, at cycle 656
   bench_cells: 0 passed, 12 failed

The measured steps are 2S = 6 plus the entries of the timetable (12 11 14 11 12 11 14 11 12 11 15), so the monitor agrees with the specification's table and the failure is the timetable's step 10 entry. The fix sends the scaled-row halves of ranks 1 to 3 with columns 0 and 1 first, so that every row returns in the order the next step reads it, and shortens that entry.

With one cell all 12 runs pass, and the workload run reports 478.9 cycles per inversion.

=======  =========================================  ==========================================
Cells    Steps 0 to 15 (cycles)                     Result
=======  =========================================  ==========================================
Two      18 17 20 17 18 17 20 17 18 17 21 (stops)   12 runs fail at step 10
One      20 19 22 19 20 19 22 20 21 20 23 21 22     printed only, 12 runs pass, 478.9 cycles
         21 22 22
=======  =========================================  ==========================================

Not checked: the other three stacks, which run the same timetable, and four-stage cells.

After the fix
-------------

============  =====================================================  ==========  ================
RTL           Steps 0 to 14 (cycles)                                 Longest     Inversion
============  =====================================================  ==========  ================
Before        18 17 20 17 18 17 20 17 18 17 21 18 18 18 18           21, fails   397.9 cycles
After         17 17 19 17 17 17 19 17 17 17 20 18 18 18 18           20          391.9 cycles
============  =====================================================  ==========  ================

``make bench-step-time`` passes its 13 runs after the fix, each with a longest step of 20 cycles. With one cell the steps take 19 to 23 cycles and the workload 478.9 cycles per inversion, as before.
