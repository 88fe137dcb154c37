Compute reset on the entering edge
==================================

``test=reset_compute`` at seed 29 failed on the release RTL with the first weight packet after its first reset:

::

   MISMATCH job 3 beat 0
     got      c103a7c11c95c1312fc093e040b23cc0d8a03f87b6bea660
     expected bfb3aec04614bfe4e43e9f5c3d00f0bf27083f8bfb3ddaea (loading 3d23d7)
   BENCH FAIL reset_compute at 1762000 ps, cycle 1498: wgt_ beat 0 of job 3 differs from the model

The model's result for covariance 2 with channel 3 and loading ``0x3d23d7`` gives exactly the beat that came out. We traced the run with prints of the sources, the stream receivers, the buffer sets and the sequencer. ``rst_n`` fell at cycle 615, during the elimination of matrix 0. Buffer set 1 held channel 1 and 63 beats of covariance 1, and the channel source waited with beat 0 of channel 2 because set 0 was still claimed. The covariance receiver took the last beat of covariance 1 on the edge at which the domain entered reset, and the reset then cleared every set. The testbench's reset handler, on the same edge, set both sources to start again at matrix 3. The covariance source had seen ``cov_tready`` high at the falling edge before, returned from its wait after the reset handler without checking for the reset, and set its next matrix to 2. After the reset the block paired covariance 2 with channel 3, the first packets it was given, while the model expected matrix 3.

The design followed the pairing rule, so we fixed the testbench. Both waits for a transfer now report a beat taken on the entering edge as aborted, and the source starts again where the reset put it. The Resets section of Biela-IRC interface now states the case, because it did not say that a beat can be transferred on that edge.

=========================================  ====================================  ==============
Run                                        Old testbench                         New testbench
=========================================  ====================================  ==============
``test=reset_compute`` seed 29             Fails, job 3 at cycle 1498            Passes
``test=reset_compute`` seeds 1 to 599      596 pass, seeds 29, 209 and 317 fail  599 pass
The twelve runs and the two script runs    13 pass, seed 29 fails                14 pass
=========================================  ====================================  ==============

The last row was run with two cells, and with the new testbench through ``make bench-step-time`` (391.9 cycles per inversion, no step over 20 cycles).

On a copy of the RTL with the return pass without a gate, the old testbench failed at seed 29 (job 3) and seed 47 (job 11), and the new one passes both. Seed 29 replaced seed 1 of ``test=reset_compute`` in the sign-off bench, whose limit is twelve runs, and seed 1 moved to ``scripts/bench_cells.sh``. The sign-off run of ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on the top passed every check it ran, with 28 of 30 mutants caught (the ``stage_first`` and ``pipe_write`` survivors) and 20 of 20 in control logic. The tile's run list in ``designs/irc_tile.json`` still has seed 1, and the tile's sign-off was not run.
