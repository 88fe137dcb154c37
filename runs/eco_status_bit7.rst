STATUS bit 7 as an ECO on release 1.4
=====================================

Release 1.4.1 adds STATUS bit 7, channel framing, sticky and W1C (Biela-IRC interface, section Registers). Bit 6 is set by the covariance or the channel flag of a matrix whose SINR beat is accepted, so the register port could not tell which stream misframed. Bit 7 is set by the channel flag alone (bit 3 of the SINR beat's flags), with the same clear rule as the other sticky bits: a flag in the cycle of a write of 1 keeps the bit set. The change is one flop and its next-state term in ``irc_reg_file`` and one bit of the STATUS read. From release 1.5 the change is in ``rtl/`` and the benches below are in ``tb/`` and ``tb/unit/`` (``make status-benches``).

Release 1.4 is frozen, so the change is the patch ``eco/status_channel_framing.patch``. It also creates the two testbenches in ``tb/eco/``, which exist only on the patched copy that ``make eco-src`` writes to ``build/eco/src``. The model gives each matrix's flags and not STATUS, and the locked top-level bench reads STATUS through the mask 0x77, so neither is patched.

Testbenches
-----------

``tb_status_channel_framing`` drives the register file directly, one access per cycle as the crossing gives it, and checks 82,377 reads at seed 1. Its directed part covers bit 7 from a channel flag, bit 6 alone from a covariance flag, both from both flags, bit by bit clears, writes that must not clear bit 7 (0x40, 0x00, 0xFFFF7F, 0x80 to CTRL, write without access), the flag in the cycle of the write of 1 (0x80 and 0xC0), STATUS with one and two matrices in flight, writes to every address one bit away from CTRL, DIAG_LOAD and STATUS, ``rst_n`` with bit 7 set, a flag during ``rst_n`` and one in the first cycle after it. Random traffic and long counter runs are then compared with a reference register file in every cycle. ``biela_irc_framing_tb`` runs five matrices through the top with misframed packets on either stream and 26 checks.

Failing run on release 1.4's RTL
--------------------------------

``make eco-bench-unpatched`` runs both benches on release 1.4's RTL and passes only if every run reports misses. From its log:

::

    seed 1: FAIL tb_status_channel_framing: 10802 of 82377 checks missed (10765 in random traffic)
    seed 2: FAIL tb_status_channel_framing: 10753 of 82377 checks missed (10716 in random traffic)
    seed 3: FAIL tb_status_channel_framing: 10697 of 82382 checks missed (10660 in random traffic)
    FAIL biela_irc_framing_tb: 4 of 26 checks missed
    MISS bits 7 and 6 after a channel framing error: read 0x00000040, expected 0x000000c0
    MISS bit 7 with a channel flag in the cycle of its write of 1: read 0x00000040, expected 0x000000c0
    MISS STATUS with bit 7 set and two matrices in flight: read 0x00000045, expected 0x000000c5
    MISS bit 7 from a channel flag in the first cycle after rst_n: read 0x00000040, expected 0x000000c0
    MISS bits 7 and 6 after a channel packet that ended early: 0x00000040, expected 0x000000c0
    MISS bits 7, 6 and busy with a matrix in flight: 0x00000041, expected 0x000000c1
    eco-bench-unpatched: PASS, the benches fail on release 1.4's RTL

Every miss is bit 7 reading 0. The checks that expect bit 7 clear (after a covariance flag, after a write of 1, after ``rst_n``) pass on both versions, as they should.

Passing runs on the patched copy
--------------------------------

=====================================================  ==========================  ===================================
Run                                                    Release 1.4 RTL             Patched copy
=====================================================  ==========================  ===================================
``tb_status_channel_framing``, seeds 1 to 3            FAIL, about 10,750 misses   PASS, 82,377 to 82,382 checks
``biela_irc_framing_tb``                               FAIL, 4 of 26               PASS, 26 checks
Locked top-level bench, 12 runs (``make eco-signoff``)  not run                     PASS, 16 of 16 items, 397.9 cycles
=====================================================  ==========================  ===================================

``make eco-signoff`` runs ``signoff run signoff/biela_irc_eco.toml --only design,bench`` on the patched copy. From CI:

::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 58 s
    figures: bench_inversion_cycles=397.9

The sign-off bench check runs the design's own twelve runs and not the extra bench, which counts only for coverage and mutants, so ``make eco-bench`` runs the top-level bench itself in the simulator. The configuration has no layout files yet. Its ``[frozen]`` table names release 1.4's routed DEF, which the ECO's layout will be compared with.

Mutants
-------

``make eco-mutants`` runs the sign-off mutant check on the register file alone (``signoff/irc_reg_file_eco.toml``) with the unit bench, one draw for each seed. The first draws left survivors in the counters, which the random traffic never took past a few hundred (``last_cycles[9]``, ``done_count[15]`` and ``cycles_since`` bit 5), and one in the address decode of the STATUS write (``addr[5]`` stuck at 0 in ``addr == ADDR_STATUS``), which only one random address in 256 reached. The bench now writes to every address one bit away from CTRL, DIAG_LOAD and STATUS, runs SINR beats in every cycle for 70,000 cycles, and leaves gaps of 2^k cycles for k up to 12, reading LAST_CYCLES right after each gap and again two cycles later. The run ``+test=counters`` adds 2^19 SINR beats in a row and a gap of 2^20 - 1 cycles, after which bits 19 to 0 of LAST_CYCLES are all set. Seed 4 left ``last_cycles[19]`` stuck at 0 in the hold path twice: first because the long gap left bit 19 clear, then because the read right after the gap comes before the hold path acts. The read two cycles later now catches it.

The counter run was longer at first (2^20 beats and a gap of 2^21 - 1). The mutant check stops each run at 39 s of processor time. In its build a mutated run of that length took 34 to 35 s when we ran three side by side by hand, and in the check three mutants came back as hung, which it counts as caught. We ran them to the end by hand (``mutants/bench0/obj/bench ... +test=counters +signoff_mutant=N``) and all three passed, so they were survivors. The run was then cut to the length above, which ends within the limit.

======  ============  ================  ===================  ==========================================================================
Seed    All caught    Control caught    New logic caught     Survivors
======  ============  ================  ===================  ==========================================================================
1       30 of 30      18 of 20          6 of 6               ``done_count[25]`` and ``done_count[21]`` stuck at 0
2       29 of 30      20 of 20          3 of 3               ``cycles_since[25]`` stuck at 0 at the adder's input
3       28 of 30      20 of 20          5 of 5               bit 21 of ``cycles_since + 1`` stuck at 0, ``cycles_since[25]`` into ``last_cycles``
4       30 of 30      20 of 20          4 of 4               none (``last_cycles[19]`` caught by ``+test=counters``)
======  ============  ================  ===================  ==========================================================================

CI draws seeds 1 and 2. The four draws took 3 min 28 s together on 4 threads.

Every mutant of the new logic was caught, among them the bit's reset value, the clear term stuck at 0 and 1, the SINR term inverted and stuck at 0, and the read multiplexer's constant. The survivors are upper bits of release 1.4's 32-bit counters, which no run within the limit reaches: bit 21 of DONE_COUNT needs 2^21 SINR beats, and bit 25 of the cycle count a gap of 2^25 cycles. They stay as survivors of long counters, without a test.

CI
--

The ECO is the last step of CI's layout lane (``ci-eco``): both benches on the patched copy and on release 1.4's RTL, the counter run, ``make eco-signoff``, and the mutant draws of seeds 1 and 2. ``make ci`` on b26bfaa passed all 13 steps in 659 s, with the lanes at 4, 3 and 4 threads (``CI_TOP_THREADS=4 CI_TILE_THREADS=3 CI_LAYOUT_THREADS=4``):

::

    === eco passed
    ci: 659 s
    ci: failed steps: none
    13 passed, 0 failed

The ECO step took 2 min 48 s. The layout lane ended 5 min 25 s after the start and the top's lane, with its bench, coverage and mutants, 11 min after it, so the ECO did not lengthen the run. We made no run of CI without the ECO step on this machine to compare with.

The top-level bench drives both streams from one loop, each beat held until ready and followed by an idle cycle. It first ran them in a ``fork``, which the simulator ran but Verilator did not build inside an automatic task, so the sign-off mutant check of the ECO's configuration stopped compiling it; with the loop it builds and passes in Verilator, and it still misses the same 4 of 26 checks on release 1.4's RTL.

The ECO's layout and its sign-off are recorded in run record The ECO of STATUS bit 7 in metal.
