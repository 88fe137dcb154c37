Release sign-off run
====================

Release 1.5
-----------

The release run of 1.5 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 842e9e1 under the project's folder, so that the lock check ran, with ``build/`` linked to an empty folder. It built both levels from the sources, with STATUS bit 7 and the busy repair in the top's RTL, and ended with ``19 passed, 0 failed`` after 7607 s (126 min 47 s).

- ``irc_tile``: SIGNOFF PASS, 29 checks, 6 of 6 release faults caught, record 16 of 16, lock passed. Setup +20.8 ps, hold +6.1 ps, IR 0.31%, as in release 1.4: the tile's digest equals release 1.4's.
- ``biela_irc``: SIGNOFF PASS, 31 checks, 4 of 4 release faults caught, record 16 of 16, lock passed. Setup +131.6 ps at SS, hold +8.1 ps at FF, 186.7 mW, IR 1.82% (VDD) and 1.44% (VSS) at SS, mutants 28 of 30 and 20 of 20 (survivors 0 and 23, as in releases 1.3 and 1.4), coverage 99.1% of lines and 99.2% of branches.

Flat timing agreed with the views within 3.50 ps in both modes at every corner. The views check found none of the top's 59,866 loaded nets unannotated, and worst setup and hold of 113.5 and 8.2 ps, within 23.5 ps of the record. Block latency at SS spans 520.1 to 561.2 ps with 41.1 ps of skew. The STATUS benches and the register file's mutants (four seeds) passed, and ``base-digest`` wrote release 1.5's digests, which ``eco/base/`` now holds; the tile's equals release 1.4's byte for byte.

The figures were recorded with ``--record`` before the release run, in ``signoff run signoff/biela_irc.toml --record`` on the layout of db7b506 (SIGNOFF PASS, 30 checks), and the release run rebuilt that layout byte for byte (the same DEF and netlist at both levels), so its figures are the recorded ones.

=====================  ========  ===========
Step                   Result    Time
=====================  ========  ===========
gds-tile               pass      93 s
views-tile             pass      12 s
gds-top                pass      190 s
status-benches         pass      13 s
check-tile             pass      14 s
scan-sim-tile          pass      7 s
check-spares-tile      pass      4 s
check-top              pass      8 s
check-floorplan-top    pass      5 s
check-spares-top       pass      5 s
reg-file-mutants       pass      282 s
run-tile               pass      1122 s
block-latency          pass      1629 s
scan-sim-top           pass      9 s
run-top                pass      5040 s
flat-timing            pass      5509 s
reset-xprop            pass      1 s
base-digest            pass      23 s
views                  pass      600 s
=====================  ========  ===========

Release 1.4.1
-------------

The release run of 1.4.1 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f71cde8 under the project's folder, so that the lock check ran, with ``build/`` linked to an empty folder. It rebuilt release 1.4 from the frozen sources, held both levels to the digests committed at v1.4 in the ECO stage, applied the ECO and signed off the tile, the base top and the ECO's layout. It ended with ``24 passed, 1 failed`` after 160 min 17 s.

- ``irc_tile``: SIGNOFF PASS, 29 checks, 6 of 6 release faults caught, record 16 of 16, lock passed.
- ``biela_irc``: SIGNOFF PASS, 31 checks, 4 of 4 release faults caught, record 16 of 16, lock passed. Its figures are release 1.4's (setup +128.5 ps, hold +8.4 ps, 186.99 mW).
- ``biela_irc_eco``: SIGNOFF FAIL. 31 checks passed, the lock, ``frozen`` (21 items), ``equiv``, ``rtl``, ``drc``, ``lvs``, ``levels``, the goals and the release fault ``eco_cell_moved`` (caught by ``frozen``, base layers: the moved spare) among them. ``record`` failed: ``power_mw: 186.99, recorded as 44.496 (within 0.89)``. The recorded row came from a build whose tile report was of an earlier, equal copy of the tile's GDS, where the levels check failed and the power check counted 28.9 mW for the macros; commit f243e7e records 186.99 mW, and the run is to be made again on it.

The ECO's DEF of this run is byte for byte that of the build on which its figures were recorded, and the rebuilt base's DEFs equal release 1.4's. The ECO's flat timing agreed with the views within 4.18 ps in both modes at every corner, as the base's did. The excerpt of the ECO's sign-off log is runs/biela_irc_eco_signoff.txt.

On the release run's own build, ``signoff run signoff/biela_irc_eco.toml --release`` was then run alone from the same clone checked out at f0b94be, whose only change to what sign-off reads is the corrected power row: SIGNOFF PASS, 32 checks passed, the release fault caught and the record 16 of 16 (1934 s on 15 threads). That run is not a clean ``make signoff`` of one commit, so release 1.4.1 waits for one, and v1.4.1 is not tagged.

=====================  ========  ===========
Step                   Result    Time
=====================  ========  ===========
gds-tile               pass      92 s
views-tile             pass      10 s
gds-top                pass      184 s
check-tile             pass      10 s
scan-sim-tile          pass      5 s
check-spares-tile      pass      3 s
check-top              pass      5 s
check-floorplan-top    pass      3 s
check-spares-top       pass      4 s
eco-stage              pass      110 s
eco-scan-sim           pass      13 s
check-eco-power        pass      0 s
eco-bench              pass      2 s
eco-bench-unpatched    pass      2 s
run-tile               pass      861 s
block-latency          pass      1312 s
eco-latency            pass      1312 s
scan-sim-top           pass      7 s
run-top                pass      3999 s
flat-timing            pass      4174 s
reset-xprop            pass      1 s
base-digest            pass      19 s
views                  pass      436 s
run-eco                FAIL      2669 s
eco-flat-timing        pass      3691 s
=====================  ========  ===========

The first start of this run, on the same commit's predecessor e7e0c16, stopped in its first phase: the ECO lane and the check lane rewrote the tile's synthesis stamp at once, and the sign-off command refused ``--record`` beside ``--release``. f71cde8 keeps the ECO lane off the base's stamps, and the release passes ``--release`` alone. A second start on f71cde8 stopped when the machine's disk filled, and this run is the third.

Release 1.4
-----------

The release run of 1.4 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 60ef910, with ``build/`` linked to an empty folder. The clone stood where the sign-off command finds the locked copies, so both sign-off runs ran their ``lock`` check as well. It ended with ``17 passed, 0 failed`` after 115 min 55 s. The tile's release run gave SIGNOFF PASS with 29 checks, 6 of 6 release faults caught and the record within its tolerances, and the top's gave SIGNOFF PASS with 31 checks, 4 of 4 release faults caught and the record within its tolerances. The new steps passed: both spare checks, and the base digests of both levels, which are committed in ``eco/base/`` from this run's build. Flat timing passed in both modes and at every corner, within 4.18 ps.

Both levels' DEFs and digests equal those of the build on which the figures were recorded with ``--record`` before the release run (runs/signoff.csv), so the release run's figures are the recorded ones.

=====================  ========  ===========
Step                   Result    Time
=====================  ========  ===========
gds-tile               pass      98 s
views-tile             pass      12 s
check-tile             pass      13 s
scan-sim-tile          pass      6 s
check-spares-tile      pass      3 s
gds-top                pass      271 s
check-top              pass      9 s
check-floorplan-top    pass      4 s
check-spares-top       pass      7 s
block-latency          pass      1447 s
run-tile               pass      1017 s
scan-sim-top           pass      9 s
run-top                pass      4503 s
views                  pass      582 s
flat-timing            pass      4856 s
reset-xprop            pass      2 s
base-digest            pass      29 s
=====================  ========  ===========

Flat timing ran one pair of sessions at a time beside the top's sign-off and set the run's length, as in release 1.3. The block latency check now runs in the first phase beside the tile's sign-off run.

Release 1.3
-----------

The release run of 1.3 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of its release commit, with ``build/`` linked to an empty folder.

The release run is that of commit aed09ca. It ended with ``14 passed, 0 failed`` after 109 min 25 s. Its clone stood where the sign-off command finds the locked copies, so both sign-off runs also ran their ``lock`` check: the tile's release run gave SIGNOFF PASS with 29 checks and the top's with 31, every release fault caught and the record within its tolerances at both levels. Every figure of the sign-off runs, the latency, scan, floorplan and views steps equals that of the first start below, since aed09ca changes only the flat timing script. Flat timing passed in both modes and at every corner, within 3.02 ps.

=====================  ========  ===========
Step                   Result    Time
=====================  ========  ===========
gds-tile               pass      97 s       
views-tile             pass      14 s       
check-tile             pass      11 s       
scan-sim-tile          pass      5 s        
gds-top                pass      234 s      
check-top              pass      8 s        
check-floorplan-top    pass      8 s        
run-tile               pass      914 s      
scan-sim-top           pass      6 s        
block-latency          pass      1253 s     
run-top                pass      4330 s     
views                  pass      427 s      
flat-timing            pass      4279 s     
reset-xprop            pass      2 s        
=====================  ========  ===========

First start, dfe053a
~~~~~~~~~~~~~~~~~~~~

The first start, on commit dfe053a, ended with ``13 passed, 1 failed`` after 104 min 53 s. Both levels gave SIGNOFF PASS with every release fault caught, and every step but flat timing passed.

=====================  ========  ===========  ===========================================================================
Step                   Result    Time         What it showed
=====================  ========  ===========  ===========================================================================
gds-tile               pass      79 s         24,866 cells at synthesis, 58.5% at the floorplan, no router violation
views-tile             pass      10 s         599 pins, 296 north-south pairs
check-tile             pass      9 s          latency 225.6 to 245.9 ps, skew 20.3 ps at SS, SLVT 11.5%, 64.1% routed
scan-sim-tile          pass      4 s          4 chains of 932 flops
gds-top                pass      158 s        40,741 cells at synthesis, die 368.50 x 434.16 um
check-top              pass      5 s          SLVT 11.3%
check-floorplan-top    pass      3 s          channels 6.70 to 9.72 um, 594 feed points as configured
run-tile               pass      783 s        SIGNOFF PASS, 28 checks, 5 of 5 release faults, record 16 of 16
scan-sim-top           pass      6 s          16 chains of 4,300 or 4,301 flops and one of 74
block-latency          pass      1309 s       524.2 to 555.0 ps at SS, skew 30.8 ps
flat-timing            FAIL      4104 s       every compared slack within 3.02 ps, 28 endpoints timed on the views only
reset-xprop            pass      1 s          600 clk and 140 clk_reg samples, every control output known
run-top                pass      4226 s       SIGNOFF PASS, 30 checks, 3 of 3 release faults, record 16 of 16
views                  pass      477 s        none of 59,668 loaded nets unannotated, 12 files at dfe053a
=====================  ========  ===========  ===========================================================================

Flat timing agreed with the views within 3.02 ps on every slack it compared, in both modes and at every corner, and passed in functional mode. In shift mode it failed, because 28 endpoints behind the tile pin ``scan_in[3]`` were timed on the views and not flat:

.. code-block:: text

   shift slow: 9568 tile pins, 33168 slacks compared, top routed, worst setup flat 5348.88 model 5323.75, worst hold flat 15.19 model 15.19 (ps)
     14272 endpoints through tile pins on the view, 14244 flat, 28488 slacks compared, 0 over 10 ps, 56 timed in one view only
     u_tile_s0_l0/scan_in[3] through u_tile_s0_l0/scan_in[3] setup flat None model 9814.3 timed in one view only
   flat_compare: FAIL: shift slow: tile pins or endpoints whose slack differs by more than 10 ps or is timed in one view only

The tile's scan chain 3 now starts on ``g_sum_delay.delay_stage[95]``, one of the return pass's delay registers, which stand behind a clock gate. Shift mode holds ``scan_en`` at 1, which is the gate's test enable, and the timer passes no rising edge through a clock gate whose enable is held, so the flat session left that register, and the chain's first path, untimed. The tile's view keeps the arc, because it was written with ``scan_en`` free. The chains of release 1.2 started elsewhere, so its run did not meet this. Sign-off times the gated registers itself and is not affected.

Both flat timing sessions now time shift mode with ``scan_en`` free (aed09ca), which adds the functional paths to the shift paths on both sides and lets the gate pass the clock. The design and every other script are those of dfe053a.

Release 1.2
-----------

The release run of 1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit b8bac3a, with ``build/`` linked to an empty folder. It took three starts.

The run ended with ``14 passed, 0 failed`` after 100 min 38 s. The tile's release run gave SIGNOFF PASS with 28 checks, and the top's release run gave SIGNOFF PASS.

=====================  ========  ===========
Step                   Result    Time
=====================  ========  ===========
gds-tile               pass      76 s
views-tile             pass      9 s
check-tile             pass      9 s
scan-sim-tile          pass      4 s
gds-top                pass      165 s
check-top              pass      6 s
check-floorplan-top    pass      4 s
run-tile               pass      853 s
scan-sim-top           pass      8 s
block-latency          pass      1462 s
flat-timing            pass      3630 s
reset-xprop            pass      0 s
run-top                pass      4032 s
views                  pass      546 s
=====================  ========  ===========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 334 s
   PASS  slack        36 of 36 items passed, 335 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  faults       3 of 3 items passed, 1161 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS biela_irc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The tile's release run ended as follows:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 6 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS irc_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels


Earlier starts
~~~~~~~~~~~~~~

The first start, on commit 9d895c9, was stopped after 4 minutes, once ``scan-sim-tile`` had failed on the routed tile: ``scan_out[0] leads back to rebuffer675 (CKINVDCx20_ASAP7_75t_R, pin Y), which is neither a scan flop, a buffer nor an inverter``. Repair had put one of ASAP7's CKINVDC inverters on the end of chain 0, and the scan check knew only the INV cells as inverters. It now takes CKINVDC cells as inverters too (commit c05e582), and the same netlist then passed with 4 chains of 937 flops.

The second start, on commit c05e582, ran to the end in 91 min 57 s, with ``12 passed, 2 failed``. The tile's release run gave SIGNOFF PASS with 28 checks, 5 of 5 release faults caught and the record within its tolerances. The top's release run passed 29 checks, caught all 3 of its faults and matched the record, and failed one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 392 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: wgt_tready
   PASS  faults       3 of 3 items passed, 1188 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL biela_irc (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt

The flow's port buffering had left ``wgt_tready`` driving an AND3 and a hold buffer directly, on the layout of release 1.2's floorplan. The views step, which needs the top's sign-off, was not run. Every script of our own passed in that start: block latency 533.0 to 560.7 ps at SS with 27.8 ps of skew, flat timing within 2.60 ps in OpenSTA (run record Flat timing against the tile's views), scan shift through every chain of both levels, the floorplan and bump map checks and the reset simulation. The top's IR drop there was 1.52% on VDD and 1.27% on VSS at TT, both at SRAM 2's clock buffer.

The fix buffers every signal port of the top where the flow left none, keeps the port buffers from the detailed placement on, and raises the top's hold margin from 13 to 16 ps, because the rebuilt top then read +8.7 ps of hold at FF (run record Setup margins of release 1.2). ``signoff run signoff/biela_irc.toml --only electrical,slack,placement,routing --record`` on that build passed, with setup +47.3 ps and hold +14.2 ps, and its figures are the record of commit b8bac3a.

Fault entries read on a clean and a faulted copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off first runs each fault's command on a clean copy, where it must pass without printing the fault's message, and then on the copy with the fault planted, where it must fail with it. ``signoff run ... --release --only faults`` is refused (``SIGNOFF ERROR: a release runs every check: drop --only``), and ``--only faults`` without ``--release`` plants only the entries without ``release = true`` (one at each level, both caught). So before the release run we ran every entry's command by hand in clones of commit 638a647 on a copy of its routed build, once clean and once with the entry's patch or build step applied. The scan chain and flop entries were run again on the layout of release 1.2, whose chain order they name.

=========================  =========  ====================================  =====================================
Entry                      Level      Clean copy                            Planted fault
=========================  =========  ====================================  =====================================
``slvt_share``             irc_tile   exit 0, message absent                exit 1, ``cell_mix: SLVT is`` printed
``abstract_pin_layer``     irc_tile   exit 0, message absent                exit 1, message printed
``plain_flop``             irc_tile   exit 0, message absent (both builds)  exit 2 (1 on release 1.2), message printed
``scan_chain_cut``         irc_tile   exit 0, message absent (both builds)  exit 1, ``is tied to 1'b0 at g_cell[0].op_a[17]`` printed (both builds)
``sdc_unmatched_port``     irc_tile   exit 0, message absent                exit 2, ``check_placed: FAIL constraint`` printed
``reset_weight_valid``     biela_irc  passed in ``--only faults``           caught in ``--only faults``
``views_unannotated_net``  biela_irc  exit 0; prints ``0 of 70966 loaded    exit 2; ``1 loaded nets unannotated
                                      nets unannotated (0 partly)``, not    and 0 drivers partly`` printed
                                      the message
``latency_tile_netlist``   biela_irc  exit 0, ``block-latency: pass``       exit 2, ``flat_design: no routed tile
                                                                            netlist`` at every corner
=========================  =========  ====================================  =====================================

Release 1.1
-----------

The release run of 1.1 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c2255fb, with ``build/`` linked to an empty folder. It rebuilt both levels from synthesis to GDS, ran the sign-off command at both levels as release runs, which also plant the release faults and allow no pending item, and ran the hand-off views and every script of our own. The tile's sign-off ran beside the top's build, and the top's sign-off beside the top's own checks, at pinned thread counts (8 for the sign-off command, 4 for the rest).

Steps
~~~~~

=====================  ========  ===========  ===========================================================================
Step                   Result    Time         What it showed
=====================  ========  ===========  ===========================================================================
gds-tile               pass      124 s        24,951 cells synthesized, 83.16 um square at 58.9%, no router violation
views-tile             pass      25 s         Liberty at SS, TT and FF, one corner a session, and the abstract
check-tile             pass      14 s         latency 235.0 to 258.5 ps at SS with 23.4 ps of skew, 14.6% SLVT, 65.3% of rows
scan-sim-tile          pass      7 s          4 chains of 937 flops, placed and routed netlists
gds-top                pass      281 s        no router violation, no global-route overflow
check-top              pass      7 s          7.3% SLVT, 31.9% of rows
check-floorplan-top    pass      3 s          channels of 6.70 to 9.72 um, SRAMs and tiles as planned
run-tile               pass      1023 s       SIGNOFF PASS irc_tile, 28 checks, 5 of 5 release faults caught
scan-sim-top           pass      10 s         17 chains, 16 of 4,363 or 4,364 flops and one of 74
block-latency          pass      71 s         536.6 to 564.9 ps at SS with 28.3 ps of skew, against 595 and 100 ps
flat-timing            pass      182 s        every tile pin and endpoint within 8.0 ps of flat timing, against 10 ps
reset-xprop            pass      2 s          600 clk and 140 clk_reg samples, every control output known
run-top                fail      3596 s       29 checks pass, ``faults`` fails on one of our entries (below)
views                  not run   ---          needs run-top; run by hand on the same build, passed
=====================  ========  ===========  ===========================================================================

The run ended with ``12 passed, 2 failed`` after 79 min 28 s. The top's release run failed one check, ``faults``, and on our own fault entry rather than on the design:

.. code-block:: text

   ERROR faults       2 of 3 items passed, 260 s
           error views_unannotated_net: the command prints 'loaded nets unannotated' without the fault too
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL biela_irc (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt

Before it plants a fault, sign-off runs the fault's command on a clean copy, which must pass and must not print the fault's message. The views check printed ``views_check biela_irc func slow: 0 unresolved cells, 0 of 70966 loaded nets unannotated (0 partly)`` there and passed, and that line holds the entry's message, ``loaded nets unannotated``. The entry now names ``loaded nets unannotated and``, which only the failure line of the comparison prints (``N loaded nets unannotated and M drivers partly``). The change was made by reading the script and was not run. The top's release run was not repeated after it, so ``faults`` of the top is on the pending list. The other two release faults of the top, ``reset_weight_valid`` and ``latency_tile_netlist``, were caught.

The views step, which needs the top's sign-off to pass, was then run by hand with ``make views`` in the same clone and build. It found no unresolved cell and none of the top's 70,966 loaded nets unannotated in either mode at any corner, and its worst setup and hold slack (43.6 and 10.3 ps) lay within 23.5 ps of the record's 53.2 and 10.0 ps. Its manifest names the commit as ``c2255fb-dirty``, because the two layout pictures had been redrawn in the clone from the same build just before.

Sign-off figures
~~~~~~~~~~~~~~~~

==========================  ==================  ==================================
Figure                      irc_tile            biela_irc
==========================  ==================  ==================================
Setup slack at SS           +19.4 ps            +53.2 ps
Hold slack at FF            +6.1 ps             +10.0 ps
Synthesized cells           24,951              51,200
Power, workload at TT       10.40 mW            215.83 mW
Static IR drop              0.28%               1.50% (VDD), 1.19% (VSS)
Mutants caught              29 of 30, 19 of 20  28 of 30, 20 of 20
Line and branch coverage    97.7%, 100%         99.0%, 99.2%
DRC                         0 on 36 of 81       0 on 326 of 1,628 windows
Release faults caught       5 of 5              2 of 3
==========================  ==================  ==================================

The record check passed at both levels: every main figure lies within its tolerance of ``runs/signoff.csv``, which the runs with ``--record`` on the same commit's layouts wrote. The power and IR figures rest on the SRAM's typical-only view and are estimates. The ``lock`` check was not applicable in the clone, which has no locked files beside it, and ``signoff lock`` passed in the project's own checkout.

The tile's release run ended as follows:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 6 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS irc_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels

Release 1.0
-----------

The release run of 1.0 was ``make signoff`` on a clean clone of commit d38d801.

The release run is ``make signoff`` on a clean clone of commit d38d801, with ``build/`` linked to an empty folder and an empty home directory, as CI starts. It rebuilt both levels from synthesis to GDS and ran the sign-off command at both levels, the hand-off views and every script of our own. The tile's sign-off ran beside the top's build, and the top's sign-off beside the top's own checks, at pinned thread counts (8 for the sign-off command, 4 for the rest).

Steps
~~~~~

=====================  ========  ===========  ===========================================================================
Step                   Result    Time         What it showed
=====================  ========  ===========  ===========================================================================
gds-tile               pass      113 s        24,720 cells synthesized, 83.16 um square at 57.9%, no router violation
views-tile             pass      19 s         Liberty at SS, TT and FF, one corner a session, and the abstract
check-tile             pass      12 s         latency 221.8 to 237.8 ps at SS with 16.1 ps of skew, 12.9% SLVT, 63.8% of rows
scan-sim-tile          pass      8 s          4 chains of 892 or 893 flops, placed and routed netlists
gds-top                pass      248 s        no router violation
check-top              pass      10 s         7.8% SLVT, 32.6% of rows
check-floorplan-top    pass      5 s          channels of 6.70 to 9.72 um, SRAMs and tiles as planned
run-tile               pass      1072 s       SIGNOFF PASS irc_tile, 28 checks
scan-sim-top           pass      11 s         17 chains, 16 of 4,183 to 4,188 flops and one of 74
block-latency          pass      67 s         523.5 to 566.7 ps at SS with 43.2 ps of skew, against 595 and 100 ps
flat-timing            fail      212 s        return bus up to 52.2 ps from flat timing at SS, against 10 ps
reset-xprop            pass      3 s          no unknown state after reset
run-top                pass      3064 s       SIGNOFF PASS biela_irc, 30 checks
views                  pass      793 s        12 files at d38d801 with a clean tree, every net annotated, slack within the record
=====================  ========  ===========  ===========================================================================

The run ended with ``13 passed, 1 failed`` after 84 min 22 s. The views' set check found no unresolved cell and none of the top's 71,078 loaded nets unannotated in either mode at any corner, and its worst setup and hold slack (48.2 and 10.1 ps, in OpenSTA on the flow's parasitics) lay within 23.5 ps of the record's 60.0 and 9.9 ps. Flat timing is the one step that fails, and it is on the pending list with the global routes' overflow, which is not a step of its own.

Sign-off figures
~~~~~~~~~~~~~~~~

==========================  ==================  ===================================
Figure                      irc_tile            biela_irc
==========================  ==================  ===================================
Setup slack at SS           +21.7 ps            +60.0 ps
Hold slack at FF            +6.0 ps             +9.9 ps
Synthesized cells           24,720              49,846 (445,165 with the tiles)
Power, workload at TT       10.29 mW            214.77 mW
Static IR drop, VDD / VSS   0.34% / 0.41%       1.93% / 1.82% at a 40 um bump array
Mutants caught              29 of 30, 19 of 20  28 of 30, 20 of 20
Line and branch coverage    97.8%, 100%         99.0%, 99.2%
DRC                         0                   0 on 326 of 1,628 windows
==========================  ==================  ===================================

The record check passed at both levels: every main figure lies within its tolerance of ``runs/signoff.csv``, which the runs before it wrote. The power and IR figures rest on the SRAM's typical-only view and are estimates.

Release run of the tile
~~~~~~~~~~~~~~~~~~~~~~~

Nothing on the pending list concerns the tile, so ``signoff run signoff/irc_tile.toml --release`` was run on the release build. It passed 27 checks and failed ``faults``. Four release faults were caught, and the fifth, ``sdc_unmatched_port``, could not be planted because its patch no longer applied to the tile's constraints after the return bus's lines changed:

.. code-block:: text

   ERROR faults       4 of 5 items passed, 11 s
           error sdc_unmatched_port: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL irc_tile (not signed off): 27 passed; failed: faults

The patch was rebased on the current constraints in commit 908bfd5, which changes nothing else. The release run of the tile was then made again, on the same tile build from that commit's checkout, and gave ``SIGNOFF PASS irc_tile: 29 passed``, with all five faults caught (``PASS  faults  5 of 5 items passed``). Its output was excerpted in ``runs/irc_tile_release.txt`` up to release 1.2, and that excerpt has since given way to those of release 1.3's run.

The top has items on the pending list, so its release run was not made.
