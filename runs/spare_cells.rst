Spare cells in the base layers
==============================

Release 1.4 puts spare cells into both levels, so that a later change can be made in metal alone (Biela-IRC floorplan, section Spare cells). This record gives the spares as built, and both levels before and after them. "Release 1.3" is its release run (aed09ca). "Spares" is the build of 06a8c5a: the tile as its flow gave it with the spares and the top with the spares, release 1.4's reciprocal and the 110 ps setup repair margin, each signed off in a whole sign-off run (tile 29 checks, top 31 checks).

Spares as built
---------------

``make check-spares-tile`` and ``make check-spares-top`` hold the routed layouts to their plans and passed on both. Every planned cell is there with its planned cell, every spare flop is a link of a chain and a sink of its clock's ungated branch, every spare input is on its cluster's tie-low net, every output of a combinational spare is open, and every spare is fixed. Excerpts of the two reports (``build/spares/``):

::

    irc_tile: kind    cell                      found  planned  area (um2)
              dff     SDFHx1_ASAP7_75t_R           18       18       6.561
              nand2   NAND2x1_ASAP7_75t_R          27       27       2.362
              ...
              all                                 243      243      26.900
              cluster g0 to g8: 27/27 each, clk
              spare share: 0.85% of cells, 0.65% of area
              reach: worst point (1.08, 1.08) um on row ROW_0, 19.36 um from the center of cluster g0, against 25 um

    biela_irc: dff    SDFHx1_ASAP7_75t_R           42       42      15.309
               ...
               all                                 399      399      48.989
               cluster a0 to a8, b0, c0 to c7: 19/19 each, clk; file: 38/38, clk; reg: 19/19, clk_reg
               spare share: 0.75% of cells, 0.62% of area
               reach: worst point (47.01, 51.84) um on row ROW_187, 24.26 um from the center of cluster c0, against 25 um

=========  ===========  =============  ==========  =================================
Kind       Tile         Top, strip     Top,        Cell
           (9 clusters) (18 clusters)  ``file``
                                       and ``reg``
=========  ===========  =============  ==========  =================================
dff        18           36             4 + 2       SDFHx1_ASAP7_75t_R
nand2      27           36             4 + 2       NAND2x1_ASAP7_75t_R
nor2       27           36             4 + 2       NOR2x1_ASAP7_75t_R
and2       18           18             2 + 1       AND2x2_ASAP7_75t_R
or2        18           18             2 + 1       OR2x2_ASAP7_75t_R
inv        45           36             4 + 2       INVx1_ASAP7_75t_R
aoi22      9            18             2 + 1       AOI22x1_ASAP7_75t_R
oai22      9            18             2 + 1       OAI22x1_ASAP7_75t_R
ao22       18           36             4 + 2       AO22x1_ASAP7_75t_R
xor2       9            18             2 + 1       XOR2x1_ASAP7_75t_R
xnor2      9            0              0           XNOR2x1_ASAP7_75t_R
buf2       9            18             2 + 1       BUFx2_ASAP7_75t_R
buf4       9            18             2 + 1       BUFx4_ASAP7_75t_R
tiehi      9            18             2 + 1       TIEHIx1_ASAP7_75t_R
tielo      9            18             2 + 1       TIELOx1_ASAP7_75t_R
total      243          342            38 + 19     26.90 um2 (tile), 48.99 um2 (top)
=========  ===========  =============  ==========  =================================

The tile's chains hold 936 or 937 flops (932 before), with two spare flops of each cluster on one chain. The top's 40 ``clk`` spare flops sit on chains 0 to 15 behind the tiles' ``scan_out`` pins, and the ``reg`` cluster's two on chain 16 (76 flops, 74 before) at places 38 and 40. ``make scan-sim-tile`` and ``make scan-sim-top`` shifted through every chain. The tile's spare flops are reached through four clock buffers from ``clk``, the top's ``clk`` spares through the strip's tap and the ``reg`` cluster's through two cells from ``clk_reg``.

Before and after
----------------

======================================  ======================  ======================
Figure                                  Release 1.3             Spares
======================================  ======================  ======================
Tile, routed cells (with taps)          28,349 (29,402)         28,693 (29,746)
Tile, cell area                         4,206.5 um2             4,219.6 um2
Tile, utilization of the rows           64.1%                   64.3%, 63.9% without the spares
Tile, at the floorplan                  58.5%                   58.5%, 58.9% with the spares
Tile, SLVT share                        11.5%                   16.3%
Tile, setup at SS, hold at FF           +24.4 ps, +8.0 ps       +20.8 ps, +6.1 ps
Tile, power and leakage at SS           8.74 mW, 0.362 mW       8.91 mW, 0.432 mW
Tile, IR drop at SS                     0.38%                   0.31%
Top, synthesized cells                  40,741                  40,936
Top, routed cells (with taps)           53,317 (56,298)         53,828 (56,809)
Top, cell area in the rows              8,261.3 um2             8,029.2 um2
Top, strip density                      49.4%                   48.0%, 47.7% without the spares
Top, SLVT share                         11.3%                   10.1%
Top, setup at SS, hold at FF            +97.0 ps, +7.0 ps       +128.5 ps, +8.4 ps
Top, IR drop at SS (VDD, VSS)           1.82%, 1.45%            1.82%, 1.45%
======================================  ======================  ======================

The spares' own share is small. Summed from the sign-off power reports' instance tables at SS, the tile's 243 spares take 14.9 uW, of which 14.6 uW are the 18 flops' clock pins and 0.33 uW leakage, and the top's 399 take 33.5 uW, of which 33.1 uW are the 42 flops and 0.56 uW leakage. Every figure of power rests on the SRAM's typical-only view at the top and is an estimate in that respect.

The tile's power and leakage rose by more than its spares. Its flow repaired more paths with SLVT cells (4,663 against 3,265), because the fixed clusters moved the placement around them, and that took leakage from 0.362 to 0.432 mW. Its setup stayed within 5 ps of release 1.3's. The worst path is still the return bus into ``rt_out_data[64]``, bounded by its own 240 ps.

The top's setup first fell with the spares. With release 1.3's reciprocal and the same repair it signed off at +67.6 ps, on the reciprocal's remainder check, and with release 1.4's reciprocal the flow ended at +33.6 ps on a weight lane. Paths that met the clock were left as placement made them. The top now repairs setup to 110 ps after placement and after the tree (Biela-IRC constraints, section Setup repair margin) and signs off at +128.5 ps, on ``chan_tlast`` into its skid register. Its SLVT share fell, since repair on the new placement needed fewer swaps.

Faults
------

Each configuration's release fault ``spare_dropped`` deletes the first spare flop from a copy of the routed DEF (``tests/faults/drop_spare.py``). Run by hand on copies of these builds, the spare check passed on the clean copy and failed on the faulted one at both levels:

::

    tile clean:  SPARES PASS
    tile fault:  drop_spare: deleted spare_g0_dff_0 from build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def
                 spare_check: spare_g0_dff_0 is planned and missing
                 SPARES FAIL: 6 problems
    top clean:   SPARES PASS
    top fault:   drop_spare: deleted spare_a0_dff_0 from build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def
                 spare_check: spare_a0_dff_0 is planned and missing
                 SPARES FAIL: 2 problems

The check also failed on a spare input moved onto VSS, a spare flop taken off its chain, a spare flop's clock put behind a clock gate or on the other clock, and a cluster moved out of reach, on damaged copies of the same layouts.
