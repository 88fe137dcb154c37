Scaling lanes as real products
==============================

The pivot unit's two scaling lanes were the tile's complex multiply-subtract cell with a = 0 and c = (-r, 0). The flow keeps every register of the RTL, so the pipeline registers behind the constant operands stayed in the netlist, and the lanes took 10,524 cells flat against 3,794 with free registers. Each lane is now ``irc_fp24_scale``, two real products of one rounding each, with the cell's three stages, its valid pipeline and its saturation flag. The figures below come from ``make size-report THREADS=4``, before on the sources of 0e0e6bf and after on those of 1b9cb4e.

==================================  ==========  ==========
Pivot unit, scaling lanes           Before      After
==================================  ==========  ==========
Flat (the flow's synthesis)         10,524      3,011
Flat, registers free                3,794       3,092
Hierarchy kept                      11,346      2,916
Flops, flat                         998         466
Top, its own cells, flat            51,200      42,384
==================================  ==========  ==========

The top's flat synthesis now meets the clock with 2 ps to spare by its layout estimate, and its latest path runs from the reciprocal's output register into the lane's significand product (``u_pivot.g_lane[0].u_lane.g_part[0].s1_product[30]``). On the sources of 0e0e6bf the same run missed the clock by 84 ps by its estimate, on a path of the SINR lanes.

Verification
------------

The unit bench of the lane (``tb/unit/run_unit.sh``) checks it against the model's lanes at three and four stages, and the top-level bench passes (``lock``, ``design`` and ``bench`` of the sign-off command, 16 of 16 bench items, 397.9 cycles per inversion).

``make equiv-rtl`` proves the pivot unit and the lane alone against release 1.2, source against source, with free registers from a reset. Neither proof closes. Both ended with no answer (exit 2) when their budget of 300 s ran out, the lane after 264 s and the pivot unit after 287 s, and the checker found no relation between the registers of the two versions. It named the data inputs of the release's result registers as the points that differ once the stage registers are paired (97 in the pivot unit), with the new product register (``g_lane[0].u_lane.g_part[1].s2_product``) among the suspects. The log lines are in the tools folder's README.

The points left open are the data inputs of the lanes' result registers. With the stage registers paired, the last stage of the release normalizes any sum, while the new lane takes the leading one of its product in bit 31 or 30, which holds for every product of two significands but not for every value of the product register. The checker found no relation that carries that fact, and a budget of 1,200 s on the pivot unit ended the same way. A lane with its round-to-even bit inverted is found different in 4 s (``make equiv-rtl-mutant``), so the check does see a rounding fault.

What covers the open points is simulation. ``make equiv-rtl-sim`` runs the release's pivot unit and the new one side by side for 200,000 cycles on random inputs, a third of the exponents at the ends of the range. They agreed in every cycle over 99,615 scaled beats with 85,184 saturated and 108,096 zero parts. The same bench with the inverted round bit differed in 3 of 20,000 cycles.
