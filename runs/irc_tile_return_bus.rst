The tile's return-bus budget
============================

A value returned at level 3 passes three tiles and reaches the top's return register in the same cycle, so the cycle is split between the return registers, three passes, the channels, the clock difference and the top's capture (Biela-IRC constraints, section Tile budgets). The earlier split gave the return registers 150 ps and each pass 161 ps, with 480 ps of output delay. Read back, it added up to 1144 ps against the 1141 ps that a path between registers may take, so three tiles that each used their budgets left -3 ps at the top. The register's share was bounded only by the output delay, which allowed it 661 ps.

Cause
-----

The 150 ps share was never measured. On the routed tile of the RTL freeze, at SS, the return port register took 294 ps from its clock pin to ``rt_out``:

.. code-block:: text

   port_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)      0.0  231.5
   port_data[56]$_DFF_P_/QN                          160.2  391.7
   _26075_/Y (INVx3_ASAP7_75t_R)                      39.2  430.9
   _26076_/Y (AO21x1_ASAP7_75t_SL)                    26.0  456.9
   hold3590/Y (BUFx2_ASAP7_75t_R)                     31.2  488.2
   output548/Y (BUFx6f_ASAP7_75t_SL)                  21.4  509.6
   rt_out_data[56] (out)                              15.7  525.3

A scan flop of the smallest drive takes 160 ps to its output at SS, and the inverter, the OR, a hold buffer shared with the pass and the output buffer follow it. The top took 281 ps from the level-0 pin to its return register, setup included, and its register was clocked 41 ps before the tiles' registers, against the 20 ps that the split allowed.

Fix
---

The split is derived again from these figures: 240 ps for the return registers, 165 ps a pass, 10 ps a channel, 45 ps of clock difference and 290 ps for the top's capture, which leaves 31 ps of margin at SS. The tile's input delay on ``rt_in`` is 600 ps and its output delay on ``rt_out`` 376 ps, so the pass check allows exactly 165 ps. A ``set_max_delay`` of 616 ps with ``-ignore_clock_latency`` from the 111 return registers (port data and valid, the 13 pass enables and the saturation bit) to ``rt_out`` bounds their share to 240 ps after the output delay. The sign-off configuration's port budgets follow. Repair met the bound by taking the port registers to SDFHx2.

============================================  =================  ========================================
Figure at SS                                  Before             After
============================================  =================  ========================================
Sum of the split                              1144 ps (-3 ps)    1110 ps (+31 ps)
Return registers' share, bound                661 ps (loose)     240 ps
Return registers' share, measured             294 ps             218 ps, slack +21.7 ps in sign-off
Pass from ``rt_in`` to ``rt_out``, slack      +6.0 ps of 161     +9.9 ps of 165
Hold on ``rt_out`` at FF                      +5.3 ps            +7.3 ps
============================================  =================  ========================================

The register figures after the fix come from the tile's sign-off run with ``--record`` on the gated return pass and the shortened timetable (the worst setup path of the tile is this bound, +21.7 ps). The pass and hold figures come from our own session on the same routed tile with the flow's parasitics, one corner a session, because sign-off reports only the worst paths. The top's slack on the whole return path is in its sign-off run, and flat timing compares it path by path (run record Flat timing against the tile's views).
