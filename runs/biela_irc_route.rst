biela_irc with scan, from the clock tree to GDS
================================================

These runs take the top from the state that biela_irc through the clock tree and the first route leaves it in (strip flops without scan, scan outputs tied low, 20,150 buffers against crosstalk on the global routes, 5 tracks of global-route overflow) to a routed top with 17 scan chains, its fill, final report and GDS. ``make gds-top`` runs synthesis, the flow to placement, the tree, routing and the final stages, about four minutes in all on 4 threads (placement 70 s, the tree about a minute, routing 40 s, the final stages and GDS 30 s). The tile enters as its hand-off views, and the SRAM as its typical-only model, so the flow's figures below are estimates in that sense. The sign-off figures come from ``signoff run signoff/biela_irc.toml``, which times the top flat with each tile by its Liberty.

Scan
----

The floorplan hook now swaps each of the strip's 9,927 flops for the scan flop of the same drive and threshold, with its enable on ``scan_en``. After a first global placement the chains are stitched by place. The strip's ``clk`` flops are split by x into four equal groups, one under each stack, and each group into four equal columns, one for each tile chain of that stack. Each column runs row by row from the tiles down to the south edge, after the level-0 tile's ``scan_out``. Chain 16 takes the 74 ``clk_reg`` flops from ``scan_in[16]`` on, each next flop the nearest to the one before. No chain ends on a synchronizer's first stage.

The first placement with scan missed by 676 ps. Two faults of the constraints showed. ``scan_out[16]``, which chain 16 drives from a ``clk_reg`` flop, was timed against ``clk``, and the register port's crossing exceptions had lost their flops:

.. code-block:: text

   Startpoint: u_regs.u_frontend.cross_wdata[6]$_DFFE_PP_ (clocked by clk_reg)
   Endpoint: scan_out[16] (output port clocked by clk)
   -676.1   slack (VIOLATED)
   Startpoint: u_regs.u_frontend.cross_addr[7]$_DFFE_PP_ (clocked by clk_reg)
   Endpoint: u_regs.u_file.sticky_saturation$_DFF_P_ (clocked by clk)

The swap makes new instances, and the constraints' lists of registers (``all_registers -clock``), read before it, then held only the tiles and SRAMs. Chain 16's ports now count from ``clk_reg``, as in shift mode, and the flow reads the constraints again after the swap. The next placement missed by 228 ps from ``scan_en``, which the flow times so that its net gets a buffer tree and the shift paths their hold repair, into the ``SE`` pins of ``clk_reg`` flops. ``scan_en`` reaches flops of both clocks, so the flow now bounds it to one ``clk`` period with no clock of its own. Sign-off still holds it at 0 in functional mode and at 1 in shift mode. The placement then met by 42.3 ps and the tree by 26.5 ps, with hold met by 10.1 ps after the tree.

``make check-floorplan-top`` now traces every chain in the DEF, through buffers, inverters and the tiles, and passed on the placed and on the final DEF: 17 chains from their ``scan_in`` to their ``scan_out``, chain c through tile chain c mod 4 of stack c/4 from level 3 down, every flop on exactly one chain, each chain on one clock, and strip segments of 615 or 616 flops. ``make scan-sim-top`` passed on the final netlist, with each tile's routed netlist inside:

.. code-block:: text

   scan shift of biela_irc (.../base/6_final.v), 4684 cycles
   chain  0    4171 flops    4331 inversions  inverted  513 bits  0 mismatches  pass
   chain  1    4172 flops    4308 inversions  true      512 bits  0 mismatches  pass
   chain 16      74 flops      74 inversions  true      4610 bits  0 mismatches  pass
   scan_shift: PASS: 17 chains

Crosstalk buffers on the global routes
--------------------------------------

The repair on the global routes had put in 20,150 buffers on 19,003 nets, about a fifth of the strip's cell area, against coupling on every net into or over a tile. No limit of the specification or of sign-off's timing asks for them, and the tile's pins allow 320 ps of slew. The routing hook now turns that cure off in the router's settings (tools/). The same step then put in 2 buffers, and setup and hold still met on the global routes and after extraction.

Global-route overflow
---------------------

Without those buffers, 15% held back on M2, M4 and M6 left 9 horizontal edges one track over, all with free tracks, along the strip's north edge. 10% left one, on M6 at (177.8, 57.0) um, at the strip's north edge under the east end of stack 1, with 26 routes for 25 tracks. The extra routes cost 17 ps of setup on the global routes (the worst path after extraction then ran from the return bus of ``u_tile_s3_l3`` into ``u_pivot.pivot[11]``). Holding back 5% on M6 alone changed that layer's capacity over the die by under 0.1% and left the same edge at 25 tracks, with the same slack and the same 1,180 hold buffers, so we kept 10%. The detailed route finished without a violation in every run.

=====================================  ==========  ===========  =============  ==========  ===========  ============  ======  ==============
Run                                    Placed WNS  Tree WNS     Buffers at     GRT WNS     GRT hold     GRT overflow  DRC     Final WNS,
                                                                global route                                                  hold
=====================================  ==========  ===========  =============  ==========  ===========  ============  ======  ==============
No scan, crosstalk buffers, 15%        -2.4 ps     +5.0 ps      20,150         +41.9 ps    +10.2 ps     5 edges       0       ---
Scan, crosstalk buffers off, 15%       +42.3 ps    +26.5 ps     2              +45.2 ps    +10.0 ps     9 edges       0       +49.5, +9.3 ps
Scan, crosstalk buffers off, 10%       +42.3 ps    +26.5 ps     2              +28.6 ps    +10.1 ps     1 edge        0       +34.5, +10.4 ps
Scan, off, 10% with M6 at 5%           +42.3 ps    +26.5 ps     2              +28.6 ps    +10.1 ps     1 edge        0       ---
=====================================  ==========  ===========  =============  ==========  ===========  ============  ======  ==============

Every overflow was one track an edge. The strip's cell area after the repair on the global routes went from 10,179 um2 to 9,287 um2, with 1,180 hold buffers in place of 1,468. Final WNS and hold are the flow's final report, on extracted wires with the SPEF read again for each corner.

Sign-off
--------

``signoff run signoff/biela_irc.toml -j 8 --out build/signoff_top`` ran on the final DEF and GDS of the last run above, with the tile's views, GDS and last whole sign-off run (``build/signoff_tile_final``, PASS on the same GDS and RTL) named under ``[[macro]]``. It took 52 minutes, and its largest process held 14.3 GB. 28 checks passed, among them slack, electrical, clocks, routing, lvs, ir, drc and levels, and two failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 44 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for biela_irc: run once with --record, and commit it
   SIGNOFF FAIL biela_irc (not signed off): 28 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, faults

No register holds more than 24 bits, so bits 31:24 of ``reg_wdata`` are read by nothing, as the interface specification states. The configuration now lists them, and ``--only structure --out build/signoff_top_structure`` passed. The checks that give the main figures then ran again with ``--record`` (bench, size, placement, routing, power, slack, constrained and exceptions, 17 minutes, ``build/signoff_top_record``), all passed with the same figures, and their 14 figures are now the top's rows in runs/signoff.csv. Sign-off's figures on this layout:

============================================  ==========
Figure                                        Value
============================================  ==========
Setup slack, functional, SS                   +41.7 ps
Hold slack, functional, FF                    +10.1 ps
Setup slack, shift, SS                        +5.24 ns
Hold slack, shift, FF                         +10.1 ps
Clock latency, skew (strip registers only)    538 ps, 21.9 ps
Static IR drop                                1.42%
DRC markers beyond stock blocks' rules        0 (326 of 1628 windows)
Router violations, opens, shorts              0
Strip cell area, cells                        9,295 um2, 64,898
============================================  ==========

Not run or still open: a whole sign-off run after the two fixes, so the top is not signed off. The deck ran on a sample of 326 windows, and the SRAM has only its typical view and no layout, so the power and IR drop, which count each tile at its own run's 10.1 mW, are estimates. Flat timing across the tiles was not rerun by us on this layout.

Overflow in the gap below the array
-----------------------------------

The tile's latest build (83.43 um) moved the layout, and ``make gds-top`` on that tree ended its first global route with 3 edges one track over and its last incremental route, after repair, with 7. Six of the seven lay in the 10.8 um gap between the strip's north edge (y = 51.84 um) and the array (y = 62.64 um), and every one of those stood on a column of the core's M5 straps (x = 170.8, 177.7 and 219.2 um, in phase with the tiles' straps):

.. code-block:: text

   comment: capacity:25 usage:26 congestion:1
   bbox = (218.8800, 56.4300) - (219.4500, 57.0000) on Layer -
   comment: capacity:20 usage:21 congestion:1
   bbox = (218.8800, 59.2800) - (219.4500, 59.8500) on Layer -
   comment: capacity:23 usage:24 congestion:1
   bbox = (177.2700, 60.9900) - (177.8400, 61.5600) on Layer -

The edge in the earlier record, (177.8, 57.0), is of the same kind. The gap had kept its rows, 35 of them across the die, and nothing kept the placer out, so it held 6,796 of the strip's cells. Each row brings its M1 and M2 rails, and the core grid drops a via stack from M2 to M5 at every rail under every M5 strap. The M3 and M4 landing pads of those stacks take the M4 tracks at each strap column, just where the wires between the strip and the tiles' south pins run east and west to reach their pins. The floorplan sizes the strip without the gap, which is meant to be a channel. The tapcell hook now deletes the rows between the strip's top and the array before it places taps, so the gap is a pure routing channel like the channels between stacks. Its M5 and M6 straps stay.

With the gap clear, no edge in it overflowed in any later run. One edge is still one track over after repair, with free tracks, and it moves with the placement, but always lies at SRAM 1 (x = 97.2 to 105.6 um):

.. code-block:: text

   comment: capacity:23 usage:24 congestion:1
   bbox = (101.4600, 47.3100) - (102.0300, 47.8800) on Layer -

M2 to M4 are blocked over an SRAM, so the strip's east to west traffic crosses an SRAM's column on M6 over it, under it in the 1.08 um below it, or in the 15 um of rows above it. The global routes cross SRAM 1's column with 1,056 nets and SRAM 2's with 765. The west half carries the stream inputs from the west edge and SRAM 0's read data towards the middle. Three attempts at this edge did not clear it, and none was kept:

- Holding back 5% in place of 10% on M2, M4 and M6 left one edge, under SRAM 1.
- Raising the SRAMs to y = 4.32 um, which triples the channel under them and makes the die 2.16 um taller, left six edges, three of them at SRAM 1.
- Taking the reserve off M6 over the SRAMs left seven, five at SRAM 1.

Halving the core's M6 straps over the SRAMs, with M6 straps of the SRAM grid at an 8.64 um pitch, also left two edges over SRAM 1, and it costs the SRAMs' supply path, so it was not kept either. An M8 pitch of 10 um, tried for the IR drop, also put edges with no free track over the tiles (at (238.3, 178.4) and (258.8, 64.4) um, each beside a new M8 strap), so the grid keeps its 20 um M8 pitch. The fix for SRAM 1 needs a floorplan or placement change for the west half's traffic, such as a channel beside SRAM 1 or the stream registers kept west of it, and is left open. The detailed route of the kept run finished without a violation.

=========================================  =========  ===============  ==================  ===  ====================
Run                                        GRT edges  After repair     GRT WNS, hold (ps)  DRC  Final WNS, hold (ps)
=========================================  =========  ===============  ==================  ===  ====================
Main as built, tile at 83.43 um            3          7 (6 in gap)     +32.6, +10.1        0    +43.7, +9.4
No gap rows, first SRAM grid, M8 at 10 um  2          2 (1 on a tile)  +42.6, +10.0        0    +43.5, +9.5
No gap rows, first SRAM grid               1          1 (SRAM 1)       +26.2, +10.0        2    +33.4, +9.4
Same, 5% reserve on M2, M4 and M6          1          1 (SRAM 1)       +23.6, +10.3        2    +28.7, +10.1
First grid, M8 at 10 um, SRAMs at 4.32 um  6          6 (3 at SRAM 1)  +14.5, +10.1        0    +26.5, +9.5
No gap rows, SRAM grid with M6 at 8.64 um  6          2 (SRAM 1)       +25.5, +10.2        0    +40.8, +9.8
No gap rows, final SRAM grid (kept)        4          1 (SRAM 1)       +27.4, +10.0        0    +34.3, +9.4
Same, no M6 reserve over the SRAMs         3          7 (5 at SRAM 1)  +29.0, +10.3        0    +27.9, +9.8
=========================================  =========  ===============  ==================  ===  ====================

The WNS and hold figures are the flow's, at SS and FF on the global routes and after extraction. Setup met in every run, but the kept run's final WNS is 9.4 ps below the main build's on the same tile. The worst path moved with the strip's cells, which now sit in the strip's own rows. Sign-off timing of the kept run was not rerun here.

SRAMs in pairs at the strip's ends
----------------------------------

On the current tile (commit e9154e9) the main build's global routes converge to no overflow, but only at the 23rd of 30 extra iterations, and SRAM 1's column stays the tightest place. In the router's snapshot after its fifth extra iteration, 130 of the 138 edges over capacity lie at x = 97 to 103 um, under SRAM 1, over it on M6 and in the rows above it:

.. code-block:: text

   comment: capacity:30 usage:33 congestion:3
   bbox = (100.8900, 0.0000) - (101.4600, 0.5700) on Layer -
   [INFO GRT-9011] Tightest area (98.0, 51.3) (100.3, 53.6) um: 119% of what detailed routing can fill; 0.7% of the die is above 100%.

``scripts/strip_traffic.py`` reads the global routes and the DEF, and counts the nets whose horizontal routes cross a column, by the unit that sends and the units that receive. Logic goes with the nearest named register that it feeds, as in the size report. Across SRAM 1's column it found 1,238 nets, against 836 across SRAM 2's:

.. code-block:: text

   1238 nets cross x = 97.20 to 105.60 um below y = 62.64 um
      246  pivot lanes            -> pivot lanes
      176  stream inputs          -> SRAM, stream inputs
      175  pivot unit             -> pivot lanes
      110  launch 0               -> tile
       63  other                  -> SRAM read registers
       58  return 0               -> return 0
       57  launch 0               -> launch 0, tile

Global placement reads a minimum feasible density of 0.543 against its target of 0.55, so it fills the whole strip evenly. The middle of the strip holds the pivot unit, the sequencer, the channel path and the launch and return units of all four stacks, and has no room left for the pivot unit's two scaling lanes (1,527 um2). The placer puts them across SRAM 1's column, half of them west of it beside the stream inputs, and 421 of the pivot unit's own nets cross the column. The rest is traffic that SRAM 1 stands in the way of: the loader's writes into SRAMs 1 to 3, stack 0's broadcast and return buses between its tiles and its launch and return units in the middle, and SRAM 0's read data. SRAM 2's column stands in the same way between the middle and stack 3 and the weight output.

We first tried to keep the traffic off SRAM 1's column. A fence for the stream inputs west of SRAM 1 during global placement (the loader's registers by name and the logic that feeds only them) took the lanes out of that span, and the column's crossings fell to 957. The middle of the strip then had to hold them at 0.60 to 0.67, its units spread over SRAM 2's column (1,201 crossings), and seven edges stayed over after repair. With SRAM 1 moved to x = 57.9 um to shrink that span, 1,122 nets crossed it and seven edges stayed over. So the fix moves the SRAM columns out of the traffic instead. SRAMs 0 and 1 now stand side by side at the west end of the strip, pin edges east, and SRAMs 2 and 3 at the east end, pin edges west, one array channel (6.70 um) apart within a pair (``flow/biela_irc/floorplan.py``). The middle of the strip runs from x = 32 to 335 um with no SRAM in it. Only the streams, SRAM 0's nets and stack 0's pins above the pair pass the west pair (599 nets), and the weights, SRAM 3's nets and the weight output's rows above it pass the east pair (740 nets).

Three consequences had to be dealt with. The pairs drew their current beside one bump column each, and the sign-off command's IR check gave 2.12% on VDD at SRAM 1, over the top's 2%. M8 straps at half pitch over the strip, stopping below the array, took it to 1.49% (``flow/biela_irc/pdn.tcl``). The channel inside each pair holds no rows, which the strip's keep-out did not count, so global placement stood at 0.553 against its target of 0.55 and one edge in the middle of the strip stayed over. Counting the channels adds one row step to the strip (52.92 um). With the gap kept at one channel, the array rose by 2.16 um and an M7 edge with no free track appeared at the foot of ``u_tile_s2_l0`` (238.3, 64.4 um), where the end of a core M7 strap now lies under an M8 strap and takes a via to it. The gap's wires had taken 11% to 19% of its tracks (33% at SRAM 1's old column), so the gap now keeps at least 8 um and comes to 8.64 um, and the array and the die stay where they were. The kept run places at a minimum feasible density of 0.528. Its first extra iteration of global routing leaves 449 tracks over on 443 edges, against 1,637 on 1,492 on main, and the routes converge at the 13th:

.. code-block:: text

   [INFO GRT-9038] Overflow: 449 tracks on 443 gcell edges, 13 edges short of tracks.
   [INFO GRT-9011] Tightest area (143.6, 45.6) (145.9, 47.9) um: 114% of what detailed routing can fill; 0.5% of the die is above 100%.

No edge is over capacity after any of the three incremental routes that follow repair, and the detailed route ends with no violation.

=================================================  =========  ============  ==================  ===  ====================
Run                                                GRT edges  After repair  GRT WNS, hold (ps)  DRC  Final WNS, hold (ps)
=================================================  =========  ============  ==================  ===  ====================
Main as built (e9154e9)                            0          0             +32.8, +10.8        0    +42.6, +10.1
Stream span fenced for the loader                  3          7             +31.6, +10.2        0    ---
Rows cut over every SRAM                           5          2             +35.1, +10.0        0    ---
Fence, SRAM 1 at x = 57.9 um                       8          7             +15.1, +10.0        0    ---
West pair only                                     1          1             +34.0, +10.6        0    +39.9, +10.4
Both pairs                                         1          1             +37.7, +10.4        0    ---
Both pairs, M8 over the strip                      1          1             +46.3, +10.0        0    +50.6, +9.9
Same, channels counted, gap 10.8 um                1          1             +27.0, +10.1        0    +31.0, +8.9
Same, gap 8.64 um (kept, aeab9b0)                  0          0             +33.9, +10.7        0    +43.1, +10.2
=================================================  =========  ============  ==================  ===  ====================

The edges are those over capacity at the end of the first global route and after the last incremental route that follows repair. Rows cut over every SRAM (a routing channel over each SRAM's column) moved the first route's edges to under SRAM 1 and to the channel's west mouth. The single edges of the pair runs lay in the middle of the strip on columns of the core's M5 straps (x = 177.8 and 205.2 um), except the one at the tile's foot.

The pictures show the strip of the main build (above) and of the kept run (below). In each, the upper band gives the units: stream inputs orange, pivot lanes dark orange, the rest of the pivot unit pink, launch and return units blue, weight output green, SRAM read registers yellow, register port grey, SRAMs slate. The lower band gives the horizontal global-route demand on M2, M4 and M6 over a nominal capacity, from dark blue to red at 100% and over, with the SRAMs outlined.

.. image:: ../doc/images/biela_irc_strip_sram_columns.png

.. image:: ../doc/images/biela_irc_strip_sram_pairs.png

Checks on the kept layout. ``make check-floorplan-top`` passed, with channels between tiles of 6.70 to 9.72 um and every SRAM upright under one stack. ``signoff run signoff/biela_irc.toml --only ir`` passed with 1.49% on VDD (10.4 mV at SRAM 3) and 1.15% on VSS (8.03 mV at SRAM 0), with each tile at the 10.29 mW of ``signoff run signoff/irc_tile.toml --only power`` on the same tile build. ``make block-latency`` passed at every corner, with registers reached at 525.4 to 563.3 ps at SS (skew 37.9 ps) against 595 ps. ``--only slack,clocks`` passed 36 and 16 items: setup +56.7 ps at SS, hold +9.9 ps at FF, output setup +193.4 ps at SS, and port skew at most 9.3 ps against 58.8 ps.

Not run: a whole sign-off of the top, DRC and LVS by the deck, flat timing and the scan-shift simulation on this layout, and the IR check on main's layout with the same tile power. The SRAM pairs change the plan's floorplan, and that change has not had the design review that the plan had. The SRAM's power and timing rest on its typical-only view.
