The ECO of STATUS bit 7 in metal
================================

Release 1.4.1 builds STATUS bit 7 (run record STATUS bit 7 as an ECO on release 1.4) into release 1.4's routed top without touching its base layers. ``make eco-stage`` does it from the frozen sources in four steps, each restarted only when its inputs' content changes:

=============  ==============================================================================================================
Step           What it does
=============  ==============================================================================================================
Base check     ``make check-base-digest``: the rebuilt release 1.4 (both levels' final DEF and GDS) against the digests
               committed at v1.4. The stage stops on any difference.
Logic          The patched copy is synthesized with the release's script and settings. ``eco/scripts/eco_logic.py``
               simulates it and the routed base netlist on the same 65,536 random patterns (registers paired by name,
               macro outputs by instance and pin, ``scan_en`` at 0) and compares all 14,899 register next states, output
               ports and macro inputs. It rebuilds every point that differs from nets that the base already has, maps that
               logic onto the spare kinds with the synthesis tool, puts each gate on the free spare with the least wire,
               simulates the changed base again and writes the change list.
Route          ``eco/scripts/eco_def.py edit`` moves the pins in the base's DEF. A net that only gains pins keeps its
               wires, and the router adds a branch from the new pins to its old pin nearest them; a net that loses a pin,
               and a new net, are routed whole. The router's session (``eco/flow/route_changed.tcl``) reads a DEF in which
               every other net, the clock nets among them, is special wiring with its shapes as they are, and routes the
               changed nets alone on M2 and M3. ``eco_def.py route-check`` fails on any violation that the router reports
               within 100 nm of a new wire, and ``splice`` puts the new wires into the base's DEF.
Layout         The DEF becomes the database of the flow variant ``eco``, and the flow's final report and GDS merge run on it,
               which write the ECO's database, DEF, netlist, SDC, parasitics and GDS in ``results/asap7/biela_irc/eco``.
=============  ==============================================================================================================

The stage's figures below are those of the build that the release run made (``build/eco/top``); the stage gives the same files on every run, which we saw by running it again and comparing its DEF byte for byte.

What differs
------------

Two points differ: the new register ``u_regs.u_file.sticky_channel_framing`` and the next state of ``u_regs.u_crossing.cross_rdata[7]``, the read data's bit 7 (STATUS now gives bit 7 there). No output port and no tile or SRAM input differs. The scan outputs, which scan stitching rewires after synthesis, are left out of the comparison.

- The new register's next state has no net in the base, so its gates are the patched netlist's own from its D back to the first nets that the base has (the status write strobe, ``cross_wdata[7]``, the accepted SINR beat, flag bit 3 and the synchronized reset). Mapped onto the spare kinds these are an AND2, a NOR2 and an AO22.
- The read data's new next state is the old one ORed with a product of three nets that the base has (the request accepted, the STATUS read decode and the new register), which maps onto a NAND2, a NOR2 and an OR2 and leaves the old logic as it was. Rebuilding it from the patched netlist's own gates would have taken five.

Spares taken
------------

======================  ==========  ===================  ===============  ==============================================================
Spare                   Kind        Master               Place (um)       Function
======================  ==========  ===================  ===============  ==============================================================
``spare_file_dff_3``    scan flop   SDFHx1_ASAP7_75t_R   165.888, 4.590   the new register, on ``clk``
``spare_file_ao22_0``   AO22        AO22x1_ASAP7_75t_R   166.482, 5.130   its next state: set by flag 3 of an accepted SINR beat, or held
``spare_file_nor2_0``   NOR2        NOR2x1_ASAP7_75t_R   165.726, 4.860   hold term: the register and not a write of 1 to bit 7
``spare_reg_and2_0``    AND2        AND2x2_ASAP7_75t_R   177.714, 2.700   write of 1 to bit 7: status write strobe and ``cross_wdata[7]``
``spare_file_nand2_0``  NAND2       NAND2x1_ASAP7_75t_R  167.778, 4.590   STATUS read accepted
``spare_file_nor2_3``   NOR2        NOR2x1_ASAP7_75t_R   166.050, 4.860   and the new register is set
``spare_file_or2_1``    OR2         OR2x2_ASAP7_75t_R    167.454, 4.590   joined with the old next state of ``cross_rdata[7]``
======================  ==========  ===================  ===============  ==============================================================

The flop was chosen among the spare flops whose clock pin traces back to ``clk``, the nearest to the registers of ``u_regs.u_file`` (1.5 um from their centre). The ``clk_reg`` spares beside the front end were not candidates. The AND2 is a spare of the ``reg`` cluster beside the register front end: the two nets that it reads have their pins there, and the ``file`` cluster's AND2s were 19 um further by the estimate. Every other gate is in the ``file`` cluster. ``cross_rdata[7]`` keeps its flop; only its D pin moves to the OR2's output, and its old D net now feeds the OR2.

The spare flop stays where it was on scan chain 7, between the same neighbours, and its clock pin stays on the same leaf of the clock tree.

Nets rerouted and layers changed
--------------------------------

Seventeen nets differ from release 1.4 (``eco_def.py compare`` of the two final DEFs): the six new nets of the gates above, the two tie-low nets of the ``file`` and ``reg`` clusters and the old D net of ``cross_rdata[7]``, which lost pins and were routed whole, and eight nets that gained a pin and kept their wires with a branch added: ``_015889_``, ``_016103_``, ``_047029_``, ``net4666``, ``net4792``, ``net4824``, ``net5119`` and ``scan_chain_7_spare_file_dff_3``.

======  ================  ================  ==============  ================
Layer   Wire added (um)   Wire taken (um)   Vias added      Vias taken
======  ================  ================  ==============  ================
M1      0                 0                 61 (V1 pads)    44 (V1 pads)
V1      --                --                61              44
M2      64.845            11.178            162 (pads)      77 (pads)
V2      --                --                101             33
M3      24.318            5.580             101 (pads)      33 (pads)
======  ================  ================  ==============  ================

Five masks change: M1, V1, M2, V2 and M3. M1 changes only by the pads of the vias to the cells' pins, which are on M1. V3 and everything above it, the power grid's M8 and M9 among them, are as release 1.4 drew them, which the sign-off command's frozen check holds (``layers`` V3 to Pad, with ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept). What limits the count is the cells' pins on M1, which need V1 and M1's via pads, and M2's horizontal tracks, so that every route that changes rows needs M3. The router was given M2 and M3 alone and routed every net there.

The branches are what keeps the count down. Routing the eight nets that gain a pin whole would have changed V3 and M4 (seven of them run there), M5 and M6 (three) and M7 (flag 3, which comes 61 um from the weight output).

Working on the held DEF, the router reports 154 violations, all between fixed shapes: the held nets' vias over pins that a held copy does not list, and the pads of those vias, which it counts as too small without their pins. ``route-check`` finds none of them within 100 nm of a new wire. The router's own via onto a branch's old pin fell on the old net's via in seven places, which the sign-off routing check counted as cut shorts until the splice left such repeats out.

Timing of the new paths
-----------------------

``make eco-paths`` times the ECO's netlist and parasitics and release 1.4's in OpenSTA with the tiles' views, as sign-off reads the top, and reports the worst path through each spare that the ECO takes and into each register whose D it changed. Setup is at SS and hold at FF, with the SDC's uncertainties. It ran on a build whose ECO DEF is byte for byte the release run's.

=======================================================  ===================  ===================
Path                                                     Setup at SS (ps)     Hold at FF (ps)
=======================================================  ===================  ===================
Into the new register (``spare_file_dff_3/D``)            +739.0               +50.1
Into ``cross_rdata[7]``                                   +663.4               +49.2
From the new register to the next link of its chain       +886.0               +37.3
Worst of the block, release 1.4                           +127.6               +8.4
Worst of the block, release 1.4.1                         +127.6               +8.4
=======================================================  ===================  ===================

The new paths' setup paths start at the register front end's ``cross_write`` and ``cross_addr``, on ``clk_reg``, and are held to the crossing's ``set_max_delay`` of one ``clk`` period, with hold false on them (Biela-IRC constraints, section Exceptions); their hold paths start at the new register itself. None of them is near the worst paths, which are those of release 1.4. The sign-off command's own figures are in the next section.

In the sign-off command's timing the worst setup path at SS (``chan_tlast`` into the channel skid register's ``ready_q``) reads +127.8 ps, 0.7 ps below release 1.4's +128.5 ps. Its data path is the same to the picosecond. The difference is the port reference: the input delay counts from the register whose clock arrival is nearest the mean of the top's own registers, the new register now counts among them, and the mean moved by 0.3 fs, which made the reference ``g_stack[3].u_return.data[54]`` (0.5380 ns) in place of ``g_stack[1].u_launch.bc_data[39]`` (0.5373 ns).

Clock tree and scan
-------------------

The clock nets are held through the ECO's route, and the frozen check keeps ``clock_tree``. ``make eco-latency`` (flat with the routed tiles, as ``make block-latency``) gives the same figures as release 1.4 at every corner:

======  ==========================  ==========  ==========
Corner  Every register (ps)         Mean (ps)   Skew (ps)
======  ==========================  ==========  ==========
SS      521.2 to 548.7              534.1       27.5
TT      377.2 to 408.9              396.0       31.7
FF      289.8 to 333.2              318.2       43.3
======  ==========================  ==========  ==========

``make eco-scan-sim`` runs the scan shift simulation on the ECO's routed netlist: all 17 chains pass, with the lengths of release 1.4 (16 chains of 4,319 to 4,324 flops and one of 76).

Sign-off of the ECO
-------------------

The release run of f71cde8 (run record Release sign-off run, section Release 1.4.1) signed off the ECO's configuration, ``signoff/biela_irc_eco.toml``, after the base's, with ``--release``. 31 checks passed and ``record`` failed, so the verdict is SIGNOFF FAIL:

=======================  ============================================================================================
Check                    Result
=======================  ============================================================================================
``frozen``               21 items: base layers, placement, clock tree, ports, pins, pin order and outline kept, and every
                         layer from V3 to Pad as in the rebuilt release 1.4; cells added, removed, moved and resized 0
                         (the goals), 17 nets rerouted
Release fault            ``eco_cell_moved`` (``make eco-plant-move`` moves ``spare_file_buf2_0`` by one site in the
                         splice) caught by ``frozen``, base layers
``equiv``, ``rtl``       The ECO's netlist proved equal to the patched RTL's synthesized netlist; against the patched
                         RTL, 245 of 33,402 points rest on 20,000 random cycles (104 in the scaling lanes, 104 in the SINR
                         lanes, 37 in the reciprocal), none in the register file
``slack``                Setup +127.8 ps at SS, hold +8.4 ps at FF, in both modes
``power``, ``ir``        186.99 mW at SS, and 1.82% (VDD) and 1.45% (VSS), as in release 1.4 (estimates)
``drc``, ``lvs``         0 violations; every pin on its net
``mutants``              28 of 30 and 20 of 20, with the top-level bench
``record``               failed on ``power_mw``: 186.99 mW against the 44.50 mW recorded in f71cde8
=======================  ============================================================================================

The recorded power came from a run on a build whose tile sign-off report was of an earlier copy of the tile's GDS, equal in its layers but not byte for byte. The levels check failed there, and the power check counted 28.9 mW for the tiles and SRAMs in place of 171.4 mW. Commit f243e7e records 186.99 mW from a run on the release run's own tile GDS and report, which the next release run compares with.

On the release run's own build, ``signoff run signoff/biela_irc_eco.toml --release`` was then run alone from the same clone checked out at f0b94be, whose only change to what sign-off reads is the corrected power row: SIGNOFF PASS, 32 checks passed, the release fault caught and the record 16 of 16 (1934 s on 15 threads). That run is not a clean ``make signoff`` of one commit, so release 1.4.1 waits for one, and v1.4.1 is not tagged.
