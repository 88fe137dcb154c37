biela_irc through placement and the clock tree
==============================================

The top was synthesized with the tiles and SRAMs as black boxes, floorplanned from the tile's abstract, placed, and given its clock tree, at 1176 ps with 5% derates and 35 ps of setup uncertainty. Slack is the worst over the slow and fast corners on placement wires, which is the slow corner for setup. Before the tree the clocks are ideal, after it they are propagated. The tile entered as views written from its placed database, with a clock tree built only to time them, so every figure here is an estimate. The tile and the top's RTL were not held fixed between the runs.

=========================================  =========  ===========  ==========  ==========  ===========  ============
Run                                        Tile (um)  Placed WNS   Tree WNS    Tree hold   Tile pins    Strip mean
=========================================  =========  ===========  ==========  ==========  ===========  ============
``scan_en`` timed at the functional clock  82.08      -326.7 ps    -237.8 ps   +10.1 ps    331-333 ps   555 ps
``scan_en`` held at 0                      82.08      ---          +20.7 ps    +10.2 ps    331-333 ps   550 ps
Double-width trunk and H-tree              82.08      -1.7 ps      +11.2 ps    +10.0 ps    302-303 ps   536 ps
Tile pins led, repair after placement      83.16      -66.8 ps     +4.3 ps     +10.3 ps    305-306 ps   536 ps
Leaf buffers at tile and SRAM clock pins   83.16      -31.9 ps     +9.3 ps     +10.1 ps    301-304 ps   536 ps
M5 straps in phase with the tiles'         83.16      -48.3 ps     +7.0 ps     +10.0 ps    301-303 ps   540 ps
The tile's hand-off views                  83.16      -157.9 ps    -75.6 ps    +10.1 ps    310-311 ps   554 ps
=========================================  =========  ===========  ==========  ==========  ===========  ============

In the first run with the tile's own views the worst path ran from the ``scan_en`` port to the scan enable of the tile at the top of stack 0, with the constraints' 588 ps input budget and the tile's own share behind the pin:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from scan_en to u_tile_s0_l3/scan_en, with slack -237.830.
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.

That miss stopped setup repair early for every other path. ``scan_en`` crosses the whole die to the far tiles, so the top's flow now holds it at 0, as in functional operation, and the shift mode times it at its own clock. The worst path after the tree then met with 20.7 ps.

The tile pins arrived at 331 to 333 ps, over the 300 to 320 ps that the top has. The quarter nodes drove about 90 um of wire to each tile pin, with a slew of up to 184 ps at the pin. Double width and spacing on M4 to M7 for those nets took the pins to 302 ps. The rule has to be given after the tree is built, because the tree builder drops it from the nets that it leaves alone. BUFx24 quarter nodes then sharpened the edge at the tile pins from 143 to 120 ps, which shortens the tile's own tree.

Before the tree every clock pin was ideal at 0, while the tile's views count the tile's own tree from its pin, so placement saw paths out of the tiles some 200 ps worse and paths into them as much better than they are. The tile pins now lead the strip by the difference of the two clock targets, 310 - 540 = -230 ps, until the tree is built. That brought out the scan inputs' routes to the tops of the stacks, about 400 um unbuffered, at -186.6 ps, so setup is now repaired after placement as well. The worst paths after placement are inside the pivot unit:

=============================================================  ===========
Endpoint                                                       Placed slack
=============================================================  ===========
``u_pivot.g_lane[0].u_lane.u_real.s2_sum[71]``                 -66.8 ps
next endpoints                                                 -59.6 to -47.0 ps
=============================================================  ===========

The SRAM clock pins had first been joined to the nearest leaf of the strip's tree. Their 50 fF slowed the edge at that leaf's registers to 164 ps at SS and made them about 100 ps late, so each SRAM now has a leaf buffer of its own, which gives its pins an edge of 46 ps. The tile clock pins, which a quarter node drove over about 90 um each, got leaf buffers at the nearest channel crossings, which took their edge from 120 to 41 ps. In the last run the worst path after placement was again inside the pivot unit (``u_pivot.g_lane[1].u_lane.u_imag.s2_sum[2]`` to ``d[14]``, -31.9 ps). After the tree and its repair setup met by 9.3 ps, the worst path running from ``cov_tvalid`` into the covariance receiver's skid register (``u_loader.u_cov_receiver.u_skid.spare_data[180]``). Hold met with the 10 ps margin after 2,440 hold buffers, most of them in chains in front of strip registers and tile broadcast inputs. The placement passed the floorplan target check and the early sign-off run (lock, placement taps, constrained, exceptions, sdc), which could not yet judge paths through the tile for want of its Liberty there.

The top's M5 straps first stood at a 2.16 um pitch across the channels between levels, where the stack buses run straight up on M5 at the pins' 0.192 um pitch, so about one bus track in five met a strap. The array now steps in x by whole tile strap pitches (89.856 um, which narrows the channels between stacks to 6.70 um) and the top's M5 straps are phased with the tiles'. In the placed DEF all 24 straps that cross the channel over stack 1 stand on the tile's own strap positions. The top's RTL changed under this run (51,081 cells against 49,931). The worst path after placement was in a SINR lane of the weight output (``u_weight_out.op_c[74]`` to ``g_lane[1].u_lane.u_real.s1_product1[30]``, -48.3 ps), and after the tree a scan input's route to the top of stack 1 (``scan_in[4]`` to ``u_tile_s1_l3``, +7.0 ps).

The last run took the tile's hand-off views, written from its routed layout, in place of the preliminary ones. The top now misses by 75.6 ps after the tree, with 222 endpoints failing, all inside the strip's arithmetic:

=======================================================================  ========
Endpoint                                                                 Slack
=======================================================================  ========
``u_weight_out.g_lane[1].u_lane.u_real.s2_sum[70]``                      -75.6 ps
``u_pivot.u_recip.s3_above_two``                                         -71.8 ps
``u_pivot.u_recip.s3_above_one``                                         -71.2 ps
``u_weight_out.g_lane[1].u_lane.u_real.d[14]``                           -68.6 ps
``u_pivot.g_lane[1].u_lane.u_imag.s2_sum[70]``                           -67.1 ps
=======================================================================  ========

The worst of these paths holds about 1,100 ps of logic from register to register, in cells of 1 to 3 fF of load, so it is the depth of one pipeline stage of the SINR lanes and of the reciprocal that misses, not the wires. On its way the repair worked longest on the scan inputs' routes to the tops of the stacks (``scan_in[3]`` to ``u_tile_s0_l3/scan_in[3]``, -121 ps), whose 588 ps budget in functional mode and the tile's own 553 ps leave no time for the 400 um between the south edge and the tile's north edge. Those paths closed, the lanes' did not. A rerun after the tile's flow settings changed gave -165.0 ps after placement and -71.2 ps after the tree, with the same endpoints.

Not yet run: routing, extraction, and timing of the tree on routed wires. The timing tool's estimate reads the wide-wire rule only in the session that gives it, and a fresh session on the saved database reads the tile pins about 50 ps later. The strip is balanced to 540 ps, the specification's figure, while the preliminary tile views give a tile tree of about 185 ps, so the tile registers sit near 490 ps at SS. The top's scan flops are not yet swapped or stitched.

The runs that followed, from the tile's hand-off views through the clock tree to the first detailed route, are recorded in biela_irc through the clock tree and the first route.
