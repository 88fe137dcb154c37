Equivalence of release 1.3's RTL with release 1.2
=================================================

Every unit that release 1.3 rewrote was checked against its release 1.2 version (b8bac3a) by the equivalence checker, RTL against RTL, before the layout flow took it. ``make equiv-rtl`` runs every unit below. The release's sources come out of git, the two versions hold different registers, so registers are free, and only an exit code of 0 counts as a pass. The tools page says how each side is read and which mode each job uses.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Verdict
     - Time
   * - Tile (``irc_tile``)
     - ``equiv-rtl-tile``
     - equivalent, mode replace
     - 6 s
   * - Stream writer with the loader's adder
     - ``equiv-rtl-loader``
     - equivalent, mode replace (and mode reset)
     - 25 to 55 s
   * - Skid register, data shown while valid
     - ``equiv-rtl-irc_axis_skid``
     - equivalent, mode replace
     - under 1 s
   * - Multiply-subtract cell, ten-bit bases
     - by hand, mode reset
     - equivalent, with a coupled power-up of the registers without reset
     - 7 min 18 s
   * - Pivot unit (``irc_pivot``)
     - ``equiv-rtl-irc_pivot``
     - no answer (exit 2), with budgets of 300 s and 1,200 s
     - 287 s
   * - Scaling lane alone
     - ``equiv-rtl-scale_lane``
     - no answer (exit 2) in modes replace, reset and settled
     - 264 to 900 s
   * - Whole loader with both receivers
     - ``equiv-rtl-streams``
     - no answer (exit 2) in mode replace, also with the registers chosen after the reset
     - 1,128 s

Mode replace claims that after a reset of four cycles the new RTL, from any power-up, acts as the release does from some power-up. Mode reset claims it both ways from a reset. The skid register is compared with its data shown only while its output is valid, which is how every reader uses it. The multiply-subtract cell alone was proved because its exponent bases lost a bit, and the tile's proof covers the same change inside the tile.

Open points
-----------

The pivot unit's proof does not close. With the stage registers paired, the release's last stage normalizes any sum, while the new lane takes the leading one of its product in bit 31 or 30, which holds for every product of two significands but not for every value of the product register. The checker found no relation between the registers that carries this, so the data inputs of the lanes' result registers (97 points in the pivot unit) stay undecided. The lane alone gave no answer in mode replace (300 s), in mode replace with registers chosen after the reset (300 s), in mode settled after six cycles (300 s) and in mode reset (900 s).

What covers them is simulation:

* ``make equiv-rtl-sim`` runs the release's pivot unit and the new one side by side on random inputs, a third of the exponents at the ends of the range. In 200,000 cycles they agreed on every output, over 99,615 scaled beats with 85,184 saturated and 108,096 zero parts. The same bench with the round-to-even bit inverted differed in 3 of 20,000 cycles.
* The lane's unit bench checks it against the model at three and four stages, with vectors at the flush and saturation boundaries (``tb/unit/run_unit.sh``).
* The top-level bench runs every test against the model, bit for bit.

The whole loader's proof does not close either. Its skid registers' data registers now load whenever they are free, so in an idle stream they hold other values than the release's, and the checker found no relation between the two versions' registers (mode replace, and mode replace with the unset registers chosen after the reset, 1,128 s). What covers it is the skid register's own proof, which shows its data equal to the release's whenever its valid is set, the stream writer's proof, the loader's peripheral bench (``tb/unit/run_periph.sh``) and the top-level bench. No proof shows that the receivers and writers read the skid register's data only while it is valid.

A lane with its round-to-even bit inverted is found different by the checker in 4 s (``make equiv-rtl-mutant``), so the job does see a rounding fault, and the loader's and the tile's jobs failed on a planted fault as well (a sticky bit dropped from the adder's rounding, found at ``word_data[56]`` in 3 s, and the tile's held-result select tested at the wrong level, found at ``rt_out_data[10]`` in 86 s).

Reciprocal against release 1.3
------------------------------

The reciprocal's stage registers held three bits that never change. Every seed of the 128-entry table lies between 2,052 and 4,080, so its bit 11 is always one, and bit 15 of the significand is the hidden one. These were ``s1_seed[11]``, ``s1_significand[15]`` and ``s2_significand[15]``. Now ``s1_seed`` keeps bits 10 to 0, ``s1_fraction`` and ``s2_fraction`` keep the 15 fraction bits, and the ones are put back in the Newton product and in the remainder check. No other file of the design changed, so the unit is compared with release 1.3's RTL (aed09ca) under the same job as the units above. It is the only unit that names its own release, and the others stay on release 1.2.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Verdict
     - Time
   * - Reciprocal (``irc_recip``) against release 1.3
     - ``equiv-rtl-irc_recip``
     - equivalent, mode replace (exit 0), 26 outputs compared
     - 1 s
   * - ``s3_unit`` set from 14 of the 15 fraction bits
     - by hand, same job
     - different at ``r[0]`` (exit 1)
     - 4 s
   * - ``above_one`` compared without the hidden one
     - by hand, same job
     - different at ``r[0]`` (exit 1)
     - 4 s

The two planted faults show that the job finds a fault that only one fraction value reaches (a significand of 1.5) and a fault on the restored bit. Because the proof closes in seconds, ``make equiv-rtl`` runs it, and no side-by-side simulation was written.

The benches were run once on the new unit and gave what they gave before. The reciprocal's unit bench passed 380,456 vectors: every fraction at eleven exponents between 1 and 255 (both ends among them), exponent 0 with four fractions and both signs, and 20,000 random operands. The top-level bench with the step-time and return-bus monitors (``make bench-step-time``) passed 14 of 14 runs, at 397.9 cycles an inversion and at most 20 cycles a step. The sign-off command's design and bench checks of the top passed 14 of 14 and 16 of 16 items.

Not run: the pivot unit's proof against release 1.2, which holds the reciprocal and got no answer before, and the sign-off command's RTL check of the netlist, its mutants and the layout.
