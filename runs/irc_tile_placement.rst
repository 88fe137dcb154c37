irc_tile through global placement
=================================

The tile was synthesized, its flops swapped for scan flops, its four chains stitched and the whole placed globally, at 1176 ps with 5% derates and 35 ps of setup uncertainty, timed at the slow corner on estimated wires with ideal clocks. The RTL in the working tree was not held fixed between the runs.

=====================================  ===========  ========  ===========  =========  ==============
Run                                    Cells        WNS (ps)  TNS (ps)     Overflow   Outline (um)
=====================================  ===========  ========  ===========  =========  ==============
First synthesis, positions timed       25,053       -124.7    -31,221      ---        84.24
Effort high, late derate 1.10          24,380       +7.5      0            ---        82.08
RTL of the array's later commits       24,750       +26.7     0            0.0996     83.16
=====================================  ===========  ========  ===========  =========  ==============

In the first run the worst paths came from the position inputs, which were timed at half the period although they are tied at the top, through 19 gates of the schedule decode into the return port register (``pos_level[0]`` to ``port_data[6]``, -124.7 ps). Those paths are now bounded by a one-period maximum delay, as Biela-IRC constraints explains. The multiply-subtract cells missed as well:

=====================================================  ========
Endpoint register                                      Slack
=====================================================  ========
``g_cell[1].u_msub.u_real.s1_product1``                -87.9 ps
``g_cell[1].u_msub.u_imag.s1_product1``                -84.0 ps
``g_cell[0].u_msub.u_imag.s1_shift_z``                 -83.7 ps
``g_cell[0].u_msub.u_real.s2_sum``                     -78.2 ps
=====================================================  ========

Synthesis had called the clock met by its own estimate, with 1 ps to spare, and placement with the scan flops and real wires took up to 90 ps more. We now synthesize at effort high with a late derate of 1.10, 5% over the constraints'. The multiply-subtract paths then have 29 to 40 ps of slack, and the return feedthrough (``rt_in_data[50]`` to ``rt_out_data[50]``, 27 ps) comes first. After resizing and detailed placement the slack was 27.2 ps at 61.5% utilization.

The tightest paths of the last run, for the RTL:

=========================================================  ========================================  ========
Endpoint                                                   Start                                     Slack
=========================================================  ========================================  ========
``rt_out_data[50]``                                        ``rt_in_data[50]``                        26.7 ps
``g_cell[0].u_msub.u_imag.s1_shift_z[0]``                  ``g_cell[0].op_a[18]``                    29.3 ps
``g_cell[0].u_msub.u_imag.s1_product1[31]``                ``g_cell[0].op_b[24]``                    29.5 ps
``g_cell[1].u_msub.u_real.s1_shift_z[2]``                  ``g_cell[1].op_c[45]``                    32.5 ps
``g_cell[1].u_msub.u_imag.s2_sum[70]``                     ``g_cell[1].u_msub.u_imag.s1_product1``    32.9 ps
=========================================================  ========================================  ========

Not yet run: clock tree, routing, and timing with a built tree and extracted wires.
