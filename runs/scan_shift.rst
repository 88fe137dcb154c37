Scan shift simulation
=====================

``make scan-sim-tile`` and ``make scan-sim-top`` run ``scripts/scan_shift.py`` on a gate netlist. It traces every chain back from ``scan_out[c]`` through scan flops, buffers and inverters to ``scan_in[c]``, and through the tile's own netlist where the top instantiates a tile. The chain's length and the number of inversions on it come from that trace. The bench drives ``scan_en`` high, every clock at 100 MHz and all other inputs low, and shifts random bits into each chain for the length of the longest chain plus 512 cycles. The netlist starts from X with the kit's cell models and their specify blocks off. We give each scan flop a clock-to-output delay of 100 ps in a wrapper, so that a flop behind a clock gate or a deeper branch of the tree never samples its neighbour in the step in which it changes. The check then compares each of the last 512 or more bits at ``scan_out[c]`` with the bit shifted in one chain length earlier, inverted when the count of inversions on the chain is odd, and wants the bit one cycle earlier still unknown. The pattern is random, so a chain one flop shorter or longer than traced fails as well.

Tile
----

Both netlists of the tile pass on every chain. The placed netlist is ``build/irc_tile/placed.v`` and the routed one the flow's final netlist of the route of 05:45, both run on 23 December.

=========  ======  ==========================  ==========================  ===========
Chain      Flops   Inversions, placed          Inversions, routed          scan_out
=========  ======  ==========================  ==========================  ===========
0          889     929                         929                         inverted
1          889     913                         923                         inverted
2          889     909                         907                         inverted
3          889     907                         905                         inverted
=========  ======  ==========================  ==========================  ===========

Every chain has an odd number of flops and an even number of inverters between them, so each chain passes its pattern inverted. A run of 1401 cycles takes about 2 s.

Top
---

The top's flow now swaps every strip flop for a scan flop and stitches 17 chains. ``make scan-sim-top`` on the routed top's final netlist, with each tile taken from the tile's routed netlist, passes on every chain in a run of 4684 cycles:

==============  ======  ============  ==========
Chains          Flops   Inversions    scan_out
==============  ======  ============  ==========
0, 4, 8         4171    4331          inverted
12              4172    4332          true
1, 5, 9, 13     4172    4308          true
2, 6, 10, 14    4172    4244 or 4248  true
3, 7, 11, 15    4172    4236 or 4238  true
16              74      74            true
==============  ======  ============  ==========

Chains 0 to 15 each pass through one tile chain in all four levels of a stack (4 x 889 flops) and then 615 or 616 strip flops under that stack. Chain 16 holds the 74 ``clk_reg`` flops. ``build/scan/biela_irc/routed/result.txt`` gives each chain's line.

An earlier run, before the top had scan, stopped at the trace as it should, on the tie cell that held ``scan_out[0]`` low.

Bad inputs
----------

Each of these was run on a copy of the placed tile's netlist in ``build/scan/broken/``, and each failed.

===============================================================  ==============================================================================================
Copy                                                             Result
===============================================================  ==============================================================================================
``SI`` of ``g_cell[0].op_a[17]`` tied to 0 (a cut chain)         ``the chain to scan_out[1] is tied to 1'b0 at g_cell[0].op_a[17]$_DFF_P_/SI, after 654 flops``
``SE`` of ``g_cell[1].u_msub.u_imag.s2_base_z[10]`` tied to 0    chain 3 traced, and 512 of 512 bits wrong at ``scan_out[3]``
A simulator command that writes no log                           ``the run did not finish its 1401 cycles``
===============================================================  ==============================================================================================
