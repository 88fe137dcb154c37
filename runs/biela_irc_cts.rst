biela_irc through the clock tree and the first route
====================================================

These runs start from the top on the tile's hand-off views, as the placement record leaves it: 165.0 ps short after placement and 71.2 ps short after the tree (TNS -4.56 ns), with hold met at the fast corner. Slack is the flow's own, at 1176 ps with 5% derates and 35 ps of setup uncertainty, on placement wires up to the tree, on global routes after that. The last run was also extracted after detailed routing and timed at both corners by a short script of our own. The tile enters as its views, so every figure is an estimate in that sense.

The worst path after the tree
-----------------------------

The worst path ran between two registers of one SINR lane, and at first sight most of its miss was clock skew:

.. code-block:: text

   587.1 ^ u_weight_out.g_lane[1].u_lane.u_real.s1_product2[15]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
  1780.5 ^ u_weight_out.g_lane[1].u_lane.u_real.s2_sum[70]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
  1695.4 ^ u_weight_out.g_lane[1].u_lane.u_real.s2_sum[70]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
   -35.0 1660.4   clock uncertainty
    59.3 1719.7   clock reconvergence pessimism
   -71.2   slack (VIOLATED)

The launch clock is late-derated (587 ps) and the capture clock early-derated (519 ps), but both run through the same delay line, strip tap and upper two levels of the strip's tree, and the reconvergence credit of 59.3 ps is the whole derate of that common path. What is left is 8.4 ps of skew, from the last two levels. The path itself holds 1193 ps of logic, so the miss was the depth of one stage of the multiply-subtract lanes as placement and repair had left them. Over the 10 worst paths between registers the skew after the credit was 8 to 15 ps, and the strip's registers were reached within 9.6 ps of each other at SS.

The lanes had been left that deep because setup repair after placement spent itself on the scan inputs. ``scan_in`` had 588 ps in functional mode, and its 400 um route to the tops of the stacks missed by 165 ps, which the repair took as out of reach and stopped early.

Fixes
-----

``scan_in`` now has 100 ps in functional mode, in the constraints and in the sign-off configuration, because the scan controller holds it steady while ``scan_en`` is 0 and it reaches only scan-data pins. With it the placed top met (+39.9 ps) and the lanes met before the tree. After the tree the top met by 2.4 ps, and the early sign-off run on the placed DEF passed (lock, placement taps, constrained, exceptions, sdc).

The skew between registers of the strip was small already, so the tree was left balanced as it was. The cost of the delay line shows instead on paths between the strip and the tiles, whose clocks parted at the trunk's foot. In a fresh timing session the hold from the launch registers into the tiles failed at FF by 9.5 ps with only 3.8 ps of credit:

.. code-block:: text

   174.70 ^ clock_strip_tap/Y (BUFx16f_ASAP7_75t_L)
   274.79 ^ g_stack[2].u_launch.bc_data[24]$_DFFE_PP_/CLK (DFFHQNx1_ASAP7_75t_R)
   235.23 ^ u_tile_s2_l0/clk (irc_tile)
    -3.83  239.40   clock reconvergence pessimism
    -9.48   slack (VIOLATED)

The delay line now leaves the trunk at ``clock_trunk_1``, where the trunk leaves the strip, so that paths between the strip and the tiles share the trunk's foot, its delay stage and ``clock_trunk_1``. The credit on those paths rose to 8.8 ps at FF and 13.1 ps at SS, the line came down from 9 stages to 6, and that hold went to +4.7 ps. The line keeps its BUFx4 stages. Under a flat 5% derate the derate grows with the line's delay, not with its count of stages, and larger buffers are faster, so fewer stages of them would not have lowered it. The strip's tree is also bounded to 25 ps of skew. On the same placement, the tree with the bound met setup by 5.2 ps and fast-corner hold by 10.2 ps in a fresh session, and without it by 3.6 ps and 7.8 ps. We did not build the leaves unit by unit. The tree builder groups registers by place, and those of one lane stand together, so the worst path between strip registers after routing has 4.7 ps of skew left.

The first route left 724 violations, all at the pin edges of SRAMs 2 and 3, the two that are not mirrored, and two opens. In R0 an M5 track crosses their M4 pins at the macro's edge (x = 262.284 um), and the router dropped vias on pins that stand 0.144 um apart. In the mirrored SRAMs the pin edge falls between two tracks. The floorplan now moves SRAMs 2 and 3 by up to four sites west until their pin edge lies between two M5 tracks, and the detailed route finished without a violation or open. The global routes then stayed 78 tracks over the adjusted capacity on 78 horizontal edges in the strip, all with free tracks. The top now holds back 15% on M2, M4 and M6, as the tile does on M4, which leaves 5 tracks over on 5 edges, and the detailed route is still clean. Holding back 10% left one track over at (219.5, 29.6) um in the middle of the strip, but the longer routes cost 20 ps of setup on the global routes (+21.7 ps), so we kept 15%. The early sign-off run and the floorplan target check passed on this placement as well.

==========================================  ==========  ==========  =========  =========  ==========  ============  ===========  ======
Run                                         Placed WNS  Tree WNS    Tree TNS   Tree hold  FF hold,    Strip spread  GRT overflow  DRC
                                                                                          fresh
==========================================  ==========  ==========  =========  =========  ==========  ============  ===========  ======
Hand-off views, ``scan_in`` at 588 ps       -165.0 ps   -71.2 ps    -4.56 ns   +10.1 ps   +10.6 ps    9.6 ps        ---          ---
``scan_in`` at 100 ps                       +39.9 ps    +2.4 ps     0          +10.0 ps   -9.5 ps     10.4 ps       ---          ---
Line off ``clock_trunk_1``, tree bound      +39.9 ps    +8.4 ps     0          +10.1 ps   +4.7 ps     9.5 ps        91 tracks    724, 2 opens
SRAM pin edges between M5 tracks            -2.4 ps     +5.0 ps     0          +10.1 ps   +10.2 ps    10.7 ps       78 tracks    0
15% held back on M2, M4, M6                 -2.4 ps     +5.0 ps     0          +10.1 ps   +10.2 ps    10.7 ps       5 tracks     0
==========================================  ==========  ==========  =========  =========  ==========  ============  ===========  ======

Tree hold is the flow's figure after the tree, which keeps a 10 ps margin. The fresh column is the fast corner's hold in a new timing session on the saved database, which reads the trunk's wide-wire rule differently, and the strip spread is the late arrival of the strip's registers at SS in that session. The placed slack of the last two runs is a ``scan_in`` route to the top of stack 0, which the tree's run closes. On the global routes of the last run setup met by 41.9 ps and hold by 10.2 ps. Extracted after detailed routing, it met setup by 46.2 ps at SS (``u_pivot.g_lane[0].u_lane.u_imag.s2_sum[71]`` to ``d[0]``), and hold by 11.0 ps at FF and 32.1 ps at SS. The tile clock pins were reached at 301.9 to 304.3 ps and the strip's registers at 558.9 to 574.0 ps at SS.

Not yet run or still open: the fill and final stages, GDS, the sign-off run of slack, DRC, LVS and IR drop, and flat timing on the routed top. The repair on the global routes added about 20,150 buffers on 19,000 nets, 1,850 um2 or 22% of the strip's own cell area, most of them in chains on long nets of the strip and the channels, which sharpen edges against coupling from neighbouring wires. The tile's pins allow 320 ps of slew, so these buffers follow no slew limit of the views, and whether sign-off needs them is not yet checked. 5 tracks of overflow remain. The top's scan flops are still not swapped or stitched.
