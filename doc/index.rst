Biela-IRC
=========

Biela-IRC is a 16x16 complex Gauss-Jordan weight solver for massive-MIMO uplink interference rejection. It turns a regularized beam-space covariance into rejection weights for four layers and a SINR for each, one matrix every 448 cycles or fewer at 850 MHz. It is hardened on ASAP7 as 16 copies of one logic-only tile under a top with four SRAMs.

The documentation has these pages:

* Biela-IRC interface gives the ports, number format, streams, registers, resets and scan.
* Biela-IRC specification gives the arithmetic, algorithm, tile array, top, clocks, floorplan, size and the derived margins.
* Biela-IRC tile array gives the array's internal protocol and schedule.
* Biela-IRC constraints gives the timing budgets and exceptions.
* Biela-IRC floorplan gives the floorplan, power grid and clock tree.
* Biela-IRC verification gives the testbench runs, what each checks and the mutants that survive.
* Biela-IRC design review gives the faults found in the plan, their fixes and the tests that cover them.
* Biela-IRC integration notes gives the hand-off views, clocks, budgets and what the chip must provide.
* Biela-IRC release 1.0 gives what the release holds, its verdicts and its open items.
