Biela-IRC floorplan
===================

The top ``biela_irc`` is a 4x4 array of the hardened tile over a control strip that runs along the south edge of the die. The four SRAMs stand in pairs, one at the strip's west end and one near its east end, each under a VDD bump column, and the strip's logic fills the rows between and above them. Every figure below follows from the tile's abstract and the SRAM's LEF, and ``flow/biela_irc/floorplan.py`` derives them again on every run, so a new tile size moves the whole floorplan with it. The tables give the figures for the tile as placed at the time of writing, 83.16 um square, and for the top's synthesis at that time. The tile's views used here were written from its placed database, with a clock tree built only to time it, so every figure on this page is an estimate until the tile's own hand-off views replace them.

Die and array
-------------

The tiles stand on a grid that repeats the tile's own tracks and straps. A step in y is a multiple of 2.16 um (eight rows and 45 M4 tracks). A step in x is a whole number of the tile's M5 strap pitch, 6.912 um (128 sites and 144 M5 tracks), read from the tile's flow settings. With that, every copy sees the same tracks, the north pins of one level meet the south pins of the level above on the same M5 track, and the top's M5 straps in the channels between levels continue the tiles' own, so that no strap stands on a bus track. The pitch of the array is the largest such step that keeps the channel at 10 um or less, which leaves 6.70 um between stacks.

===============================  ==================  =====================================================
Figure                           Value (um)          Derivation
===============================  ==================  =====================================================
Tile                             83.16 x 83.16       tile LEF
Array pitch                      89.856 x 92.88      largest grid step up to tile + 10 um
Channels                         6.696 x 9.72        pitch - tile
Array                            352.73 x 361.80     3 pitches + 1 tile
Margins beside and above array   6.70 to 10.80       about one channel, for the H-tree's outer branches
Core margin                      1.08                four rows
Strip height                     50.76               SRAM, halo and 14 um of rows above it (below)
Gap from strip to array          8.64                at least 8 um, rounded up to the y grid
Die                              368.50 x 434.16
Core                             366.34 x 432.00
===============================  ==================  =====================================================

The array starts at (7.776, 60.48). Tile ``u_tile_s<S>_l<L>`` has its lower left corner at (7.776 + 89.856 S, 60.48 + 92.88 L), in R0.

Control strip
-------------

The strip holds the SRAMs and the top's own logic. Its height is set by the SRAM, which is 33.6 um tall and stands upright. The SRAM sits 2.16 um above the die edge, so that its M4 pins fall on the M4 tracks, and a halo of 1.08 um is kept clear around it. Above the SRAMs we keep the rows that the top's logic needs at a density of 0.45, and never less than 14 um, the shortest row piece that gets a tap near both of its ends. By the cell LEFs, the synthesized netlist of release 1.3 (sources of 07cf302) holds 6,278 um2 of the top's own cells, against 7,485 um2 in release 1.2. Up to the first row clear of the SRAM halos (y = 36.99 um), rows run between the two pairs and east of the east pair. The SRAMs with their halos, the channels inside the pairs (below) and the piece between the west pair and the core edge, which is narrower than 14 um, keep 2,030 um2 of the strip's foot free of rows. The 11,125 um2 of rows beside the SRAMs leave 7.7 um of rows to add above them, which is less than a tapped row piece needs, so the strip takes the 14 um minimum above the SRAMs (release 1.2 needed 15.0 um). On the y grid the strip is 50.76 um high with 16,565 um2 of rows, one 2.16 um step and 791 um2 of rows less than in release 1.2, and the die is 368.50 x 434.16 um (159,986 um2, against 160,782 um2). The 977 um2 of rows east of the east pair count in that height but take no logic (Keep-outs), so the synthesized cells fill the rows open to them to 0.403. A smaller netlist would no longer shrink the strip, whose height the SRAMs and the shortest tapped row now set. The low density leaves room for the clock tree, timing repair and the hold buffers that the SRAM inputs need. In the routed build of commit 638a647, before the east pair moved, global placement read a minimum feasible density of 0.526 against its target of 0.55, and after global routing and its repair the top's movable cells took 9,156 um2 (flow logs of that build), which would fill the rows now open to logic to 0.559. In that build the row area that ``flow/biela_irc/floorplan.py --table`` prints equalled the sum of the rows below the strip's top in the floorplan database.

The gap between the strip and the array is a routing channel for the wires that run from the strip to the tiles' south pins. At 10.8 um those wires took 11% to 19% of its horizontal tracks, and 33% over SRAM 1 where that SRAM still stood inside the strip, so the gap keeps at least 8 um and comes to 8.64 um. The strip's extra row step of the SRAM pairs thus comes out of the gap, and the array and the die keep their places.

SRAMs 0 and 1 stand at the strip's west end with their pin edges east, and SRAMs 2 and 3 near its east end with their pin edges west. The SRAMs block M2 to M4 over two thirds of the strip's height, so every route from one side of an SRAM to the other has to take M6 over it, the 1.08 um under it or the rows above it. Placed under their own stacks, SRAMs 1 and 2 stood inside the strip's traffic. SRAM 1's column lay between the stream inputs, stack 0's tiles and the middle of the strip, where the pivot unit, the sequencer and the launch and return units of all four stacks sit, and 1,238 global routes crossed it. That column held 130 of the 138 over-capacity edges in the global router's fifth iteration (Biela-IRC top route record, section SRAMs in pairs at the strip's ends). Near the ends of the strip, most of the nets that pass a pair are the streams, the weights and the outer SRAM's own nets. In the routed build of commit 638a647, ``scripts/strip_traffic.py`` counts 643 nets across the west pair's columns (x = 7.78 to 31.20 um) on the global routes, most of them to or from the stream inputs. The inner SRAM feeds its stack's launch unit in the middle of the strip over the open rows. The outer SRAM's nets leave its pin edge, which faces the back of the inner SRAM, and most of them cross the inner SRAM on M6.

Each pair draws about 20 mA, so each stands under a VDD bump column. The 40 um bump array can't put a VDD column at both ends of a die 368.50 um wide (Power grid, below). The west pair lies under the first column, at x = 7.68 um. The east pair is placed with the middle of its channel on the last column that leaves the pair inside the array's east edge, x = 327.68 um. Flush with that edge, as in release 1.1, the pair stood 9 to 33 um from the nearest VDD column, and on a feed without the extra columns of release 1.1 the router's static analysis read 19.2 mV (2.75% at TT) at SRAM 3's VDD pins (Biela-IRC design review, section Review of the SRAM pairs).

Within a pair the SRAMs stand one array channel apart, 6.70 um between their outlines. The channel holds no rows and keeps the outer SRAM's pin edge clear of the inner SRAM. The SRAM's M4 pins stand 0.144 um apart on its edge, and where an M5 track crosses them the router drops a via on every pin and can't space them. Each pin edge is therefore kept between two M5 tracks, which moves an SRAM by whole sites from its nominal place.

=====  ==================  ===========  ================
SRAM   Lower left (um)     Orientation  Pin edge faces
=====  ==================  ===========  ================
0      (7.78, 2.16)        MY           east
1      (22.84, 2.16)       MY           east
2      (315.95, 2.16)      R0           west
3      (330.75, 2.16)      R0           west
=====  ==================  ===========  ================

The SRAMs are found by their cell and taken in the order of their instance names, which carry the bank index. The tiles are found by their cell, and their stack and level are read from the instance name.

Keep-outs
---------

Rows are cut around every macro with a halo of 1.08 um, and a row piece narrower than 14 um is dropped. That removes every row from the channels between stacks, from the channels inside the SRAM pairs, from the pieces between each pair and the core edge and from the margins beside the array, which carry wires only. The gap between the strip and the array holds no rows either. With rows it took strip logic, and the via stacks from the rails up to the M5 straps took the M4 tracks that the wires to the tiles' south pins need there (Biela-IRC top route record, section Overflow in the gap below the array). The channels between levels and the margin above the array keep their rows, for the H-tree's buffers and for repeaters on the reset and scan-enable nets, but soft placement blockages cover them. Global placement then keeps the strip's logic in the strip, while the legalizer may still put a buffer there.

A further soft placement blockage covers the rows east of the east pair, from x = 340.19 um to the core's east edge and from the core's foot up to the SRAMs' top at y = 36.99 um. Those rows stand 13 to 40 um from the nearest VDD bump, and with the strip's cells in them VDD dropped 2.13% at SS (0.63 V), over the top's 2%. The blockage is soft because the rows' taps and end caps stand under it.

Pins
----

Each interface enters the strip on the side nearest the units that serve it. The streams and the weights sit on the strip's part of the west and east edges, alternating between M4 and M6 and spread over the strip's height. The south edge carries the clock at the foot of the trunk, with the resets and scan enable next to it, the register port east of them and the scan ports under the stacks that their chains pass through.

======================================  ==========  ========  ===============================================
Ports                                   Edge        Layers    Position (um)
======================================  ==========  ========  ===============================================
``cov_*`` (195)                         west        M4, M6    y 2.1 to 27.3
``chan_*`` (195)                        west        M4, M6    y 27.7 to 53.0
``wgt_*`` (195)                         east        M4, M6    y 2.1 to 53.0
``clk``                                 south       M5        x 184.14, the trunk's foot
``rst_n``, ``scan_en``                  south       M5        3.0 to 1.5 west of ``clk``
``clk_reg``, ``rst_reg_n``              south       M5        1.5 to 3.0 east of ``clk``
``reg_*`` (75)                          south       M5, M7    6 to 42 east of ``clk``
``scan_in``, ``scan_out`` 4S..4S+3      south       M5        12 to 19 east of stack S's west edge
``scan_in[16]``, ``scan_out[16]``       south       M5        44 and 45 east of ``clk``
======================================  ==========  ========  ===============================================

Power grid
----------

The strip and the channels have the standard-cell grid of the tiles, with M1 and M2 rails under M5 and M6 straps. Over it, M7 straps run across the whole die, tiles included, and an M8 and M9 mesh covers the die. The M9 straps are the block's supply pins. Over each tile the M7 straps land on the tile's M6 supply pins. Each SRAM has a grid of its own, because it draws about 10 mA on 281 um2: wide M5 straps cross its M4 pins, and M7 straps over it take the current from the strip's M6 straps straight up to the M8 straps that cross it. That grid has no halo, so the core's M5 straps beside an SRAM stay. Because the SRAMs stand in pairs, each pair draws about 20 mA beside a single column of supply bumps. With the whole-die M8 pitch of 20 um alone, the VDD drop at SRAM 1 came to 2.12% at TT on the feed of release 1.1, so over the strip a second set of M8 straps halves the pitch. They stop at the strip's top, because over the tiles a 10 um M8 pitch took M7 tracks beside the new straps.

=======  ==========  ==========  ==========================================
Layer    Width (um)  Pitch (um)  Where
=======  ==========  ==========  ==========================================
M1, M2   0.018       0.54        every row (rails)
M5       0.120       6.912       strip and channels, in phase with the tiles' M5 straps
M5       0.216       1.536       over each SRAM
M6       0.288       4.32        strip and channels
M7       0.544       10.24       whole die, joins the tiles' M6 pins
M7       0.544       2.88        over each SRAM
M8       1.600       20.0        whole die
M8       1.600       20.0        strip only, halfway between the others
M9       1.600       20.0        whole die, block supply pins
=======  ==========  ==========  ==========================================

The vias from M6 to M7, over the SRAMs too, use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of 0.114 um, because the default via arrays break the cut spacing rules there.

The IR check feeds the grid where the chip's micro-bumps land on the M9 straps. The bumps form a 40 um array with VDD columns from x = 7.68 um and VSS columns from x = 25.08 um, rows from y = 20 um, and each bump of about 16 um is taken as three feed points along its strap, 6 um apart. The VDD column at x = 367.68 um lies at the die edge with no VDD strap under it and is left out. ``scripts/bump_map.py`` writes the feed points from that origin and pitch, and fails on two columns closer than a bump and on a column with no strap of its net. ``make check-floorplan-top`` fails unless the top's sign-off configuration holds exactly its output. The feed of release 1.1 also held a VDD column at x = 347.68 um and a VSS column at 365.08 um, and the first of them overlapped the VSS bumps at 345.08 um, so no array could give that feed.

The static drop of the top's grid is limited to 2% of the supply (Biela-IRC specification, section Sizes and margins). The sign-off command's IR check runs at SS (0.63 V), the specification's corner, with each SRAM at 2.5 mW on top of its Liberty power and each tile at the power of its own run at SS. The figures below are in percent of each corner's own supply.

=================================================  ===========================  ===========================  ==============================================
Layout, corner                                     VDD drop                     VSS drop                     Worst place
=================================================  ===========================  ===========================  ==============================================
Release 1.3, SS (sign-off IR check)                1.82%                        1.45%                        SRAM 3 (VDD), SRAM 2 (VSS)
Release 1.3, TT (``make power-corners``)           1.56%                        1.32%                        ---
Release 1.3, FF (``make power-corners``)           1.50%                        1.30%                        ---
Release 1.2, TT (sign-off IR check)                1.54%                        1.36%                        SRAM 2's clock buffer (VDD), SRAM 2's clock buffer (VSS)
Rows east of the east pair open to logic, SS       2.13%                        1.66%                        repair buffer east of the pair
Release 1.2, rows east of the east pair empty, SS  1.85%                        1.48%                        SRAM 3 (VDD), tile ``u_tile_s0_l1`` (VSS)
=================================================  ===========================  ===========================  ==============================================

The release 1.3 rows come from its release run and from ``make power-corners`` on the same layouts (run record Power and IR drop at SS, TT and FF). The two SS rows of release 1.2 are trials with the tiles at 10.44 mW, that is at their TT power, on layouts before the port buffers. The SRAMs' power rests on their typical-only view and the 2.5 mW that the specification gives, so every figure here is an estimate in that respect.

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk of placed buffers runs up the channel between stacks 1 and 2 and turns at the first crossing towards the centre of the 16 tile clock pins, and an H-tree of placed buffers fans out from there to those pins. The tile clock pins sit at the middle of each tile's west edge, so their centre lies 41.5 um west of the array's centre. The pins form a 4x4 grid with the array's pitch, so the nodes of the H-tree, the centres of that grid's halves and quarters, all fall in the channels between levels. Each quarter node drives four leaf buffers, one for each tile pin around it, which stand where the channel west of the tile's stack crosses the quarter's channel. A leaf drives its pin over half a tile, about 46 um, so the edge at the tile pins is 14.1 to 19.7 ps at SS in the routed build of commit 638a647 (timed as the table below), where a quarter node that drove its four pins itself gave 120 to 184 ps on an earlier layout. A sharp edge also shortens the tile's own tree, whose delay grows with the slew at its pin. The nets of the trunk and the H-tree are given double width and spacing on M4 to M7, which halves their resistance and takes about 30 ps off the tile pins' arrival.

===========================  ============  ===================================  ==============  ==============
Buffer                       Cell          Place (um)                           SS (ps)         FF (ps)
===========================  ============  ===================================  ==============  ==============
``clock_trunk_0``            BUFx16f LVT   (184.14, 3.08), above the pin        29.6            16.5
``clock_trunk_delay_0, 1``   BUFx12f LVT   beside ``clock_trunk_0``             46.7, 66.0      26.8, 37.8
``clock_trunk_1``            BUFx16f LVT   (184.14, 52.00), top of the strip    97.2            57.6
``clock_trunk_2``            BUFx16f LVT   (184.14, 150.66), first crossing     137.3           85.3
``clock_root``               BUFx16f LVT   (142.66, 243.54), centre of the      188.3           120.8
                                           tile clock pins
``clock_half_*``             BUFx16f LVT   x 52.80 and 232.51                   230.3 to 230.7  147.9 to 148.3
``clock_quad_*``             BUFx16f LVT   x 52.80 and 232.51, y 150.7, 336.4   272.5 to 273.0  175.9 to 176.3
``clock_leaf_*``             BUFx12f LVT   x 4.43 + 89.856 S, y 150.7, 336.4    300.4 to 302.4  194.2 to 195.9
tile clock pins                                                                 302.8 to 305.5  196.5 to 198.4
===========================  ============  ===================================  ==============  ==============

The arrivals are late rising arrivals at each buffer's output, with the constraints' 5% derates, in the routed build of commit 638a647. They were timed flat with extracted parasitics and every tile linked in as its routed netlist and parasitics, loaded as ``make block-latency`` loads them. A tile clock pin is taken at the cell that it drives inside the tile, as ``make block-latency`` takes it.

The stages at the trunk's foot are counted after the tree is built. One stage is put in to learn its delay, and then as many as bring the mean at the tile pins nearest to 310 ps, the middle of the 300 to 320 ps that the specification gives the top. In that build one stage gave 294.3 ps on placement estimates and was worth 20.4 ps, so a second stage went in, and the tile pins read 310.8 to 311.8 ps (clock-tree log). Routed, they are reached at 302.8 to 305.5 ps.

The strip's registers hang on a tap that branches off the trunk at ``clock_trunk_1``, where the trunk leaves the strip, through a line of BUFx4 delay stages. Paths between the strip and the tiles then share the trunk up to that buffer, and its derate is credited back on them. The tree builder builds the tree below that tap, with its skew bounded to 25 ps, and below every clock gate, and leaves the trunk and the H-tree as they are. The line is then set in the same way, towards a mean arrival of 520 ps at the strip's registers (``TOP_STRIP_ARRIVAL`` in the top's flow settings). That is 20 ps below the tile registers' mean of 540 ps in the specification, because the line is set on placement estimates and routing makes the strip later. Aimed at 540 ps, the routed strip's registers came 33 ps later than estimated, and the latest reached 602.1 ps against the 595 ps that every register must meet (Clock insertion delay and skew over the whole block, section The strip's delay line after the SRAM grid). In the release run of 1.2 the line read 606.7 ps with nine stages of 31.5 ps, so three came out, and six stages give a mean of 512.4 ps (clock-tree log). In the release run of 1.2 the strip's registers are reached at 533.9 to 550.3 ps at SS with a mean of 542.6 ps, 2.7 ps before the mean of the tile registers.

The SRAM clock pins stay off the tree while it is built, because the tree builder would clock them well before the registers next to them. Each SRAM then gets a BUFx12f leaf of its own beside its clock pins, fed from the net that feeds the nearest leaf of the strip's tree, taking only leaves that no clock gate and no odd number of inverters lie behind. On a shared leaf its two clock pins, 50 fF together, slowed the edge at every register of that leaf to 164 ps. Routed, the SRAM pins are reached at 540.3 to 545.1 ps with an edge of 47 to 51 ps at SS, 2.0 to 6.8 ps before the strip registers' mean. The SRAM's clock arrival trades margin between its two kinds of path. A later clock at the SRAM costs hold on the paths into it from the strip's registers and gives them setup, and on the path from the SRAM to its read register it costs setup and gives hold. As built, the SRAM is clocked a few ps before the strip's registers on the mean, so the paths into it give those ps of setup for hold and the read path gains them as setup. ``clk_reg`` has a small tree of its own from the tree builder.

==========================================  ==================  =============================
Clock budget at SS                          Specification (ps)  Routed (ps)
==========================================  ==================  =============================
Block pin to tile pin                       300 to 320          302.8 to 305.1
Inside the tile                             200 to 260          from the tile
Strip registers, mean arrival               about 540           542.6
Every register of ``clk``                   at most 595         532.6 to 560.3
Skew across the block                       at most 100         27.8
==========================================  ==================  =============================

The routed figures are those of ``make block-latency`` in the release run of 1.2. On placement estimates at the tree's build, with the tile's hand-off views, the tile pins read 310.5 to 311.5 ps and the strip's registers 512.4 ps on the mean (clock-tree log of the release run), so routing took 5 to 9 ps off the tile pins and added 30.2 ps at the strip.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change of a few gates can be made in the metal layers alone. The cells stand in clusters, each of which can build one such change by itself, and the clusters are spread so that no logic lies far from one. ``flow/irc_tile/spares.txt`` and ``flow/biela_irc/spares.txt`` hold each level's plan (cells, mix and clusters), ``flow/spares.tcl`` makes the cells from it, and ``make check-spares-tile`` and ``make check-spares-top`` hold the routed layouts to it.

Mix
~~~

A typical late change is a sticky status bit with its write-one-to-clear and its read-back. The set term takes an AND, the clear term a NAND or NOR of the write strobe, the address match and the data bit, and the next state an AOI or OAI of the set, the clear and the bit itself, with an inverter or two for the polarities. The bit needs one flop, or two where an event must be delayed or caught on its edge. The library has no two-input mux, so the read-back of the bit into the read data is built from an AO22 and an inverter. An XOR serves a compare or a parity, and two buffer strengths drive a longer net or mend a hold path. Tie cells give the constants. Every cell below is one that the flow already uses, at RVT, the first threshold voltage of the flow, so the spares leave the SLVT share where it was.

=========  ======================  ====================  ====================
Kind       Cell                    Tile, each cluster    Top, each mix
=========  ======================  ====================  ====================
dff        SDFHx1_ASAP7_75t_R      2                     2
nand2      NAND2x1_ASAP7_75t_R     3                     2
nor2       NOR2x1_ASAP7_75t_R      3                     2
and2       AND2x2_ASAP7_75t_R      2                     1
or2        OR2x2_ASAP7_75t_R       2                     1
inv        INVx1_ASAP7_75t_R       5                     2
aoi22      AOI22x1_ASAP7_75t_R     1                     1
oai22      OAI22x1_ASAP7_75t_R     1                     1
ao22       AO22x1_ASAP7_75t_R      2                     2
xor2       XOR2x1_ASAP7_75t_R      1                     1
xnor2      XNOR2x1_ASAP7_75t_R     1                     0
buf2       BUFx2_ASAP7_75t_R       1                     1
buf4       BUFx4_ASAP7_75t_R       1                     1
tiehi      TIEHIx1_ASAP7_75t_R     1                     1
tielo      TIELOx1_ASAP7_75t_R     1                     1
total                              27                    19
=========  ======================  ====================  ====================

The top's mix of 19 cells is the smallest that holds every kind twice where a change takes two (flops, NAND, NOR, inverters and AO22), and once otherwise. The tile's clusters are fewer and larger, as the count below shows, and take the extra cells as more two-input gates and inverters and an XNOR.

Count
~~~~~

The count follows from two rules: every row lies within 25 um of a cluster's center, and the spares come to about 1% of the level's cells.

In the tile the core is 81.0 um square. A 2 x 2 grid of clusters leaves the core's corners 28.6 um from the nearest center, and a 3 x 3 grid, with centers 27.0 um apart, leaves them 19.1 um away. So the tile takes nine clusters. 1% of the tile's 24,866 synthesized cells is 249, or 27.6 cells a cluster, which gives the 27-cell mix and 243 spares (0.98%).

In the top the strip's rows fall into three rectangles: between the SRAM pairs (x = 32.29 to 314.87 um, y = 1.08 to 36.99 um), east of the east pair (x = 340.20 to 367.42 um, same height) and above the SRAMs (x = 1.08 to 367.42 um, y = 36.99 to 51.84 um). A line of clusters along the middle of a rectangle of height h keeps every row within 25 um at a pitch of up to 2 sqrt(25² - (h/2)²). That is 34.8 um between the pairs, which takes nine clusters over 282.6 um, and 47.7 um above the SRAMs, which takes eight over 366.3 um. The 27.2 um east of the east pair take one. Two more clusters stand beside the register file (``u_regs.u_file``) and beside the register port's front end (``u_regs.u_frontend``), where a change of the register map lands. The register file's cluster takes two mixes, since a new register bit there needs its flop, its write logic and its read-back. That makes 20 clusters and 21 mixes, and 1% of the top's 40,936 synthesized cells, 409, gives 19.5 cells a mix, so the 19-cell mix and 399 spares (0.97%).

Placement
~~~~~~~~~

The spares are made in the hook that stitches the scan chains, after the first global placement and before the flops are collected, so that the spare flops join the chains like every other register. The tile's clusters stand at the centers of the 3 x 3 grid over the core. The top's strip clusters stand at the points given above, found from the rows under the lowest tile, and the two register clusters at the middle of the register file's and the front end's cells as the first placement put them. Each cluster's cells are stacked in lines of at most 4 um around its center on the site and row grid, and fixed there, so that the flow's global placement places the logic around them. The level's detailed placement then frees them, legalizes them with the rest, and fixes them again for the clock tree, repair and routing. In the tile that is the legalization after global placement, which also puts the input buffers beside their pins, and in the top the detailed placement step itself.

Ties and clocks
~~~~~~~~~~~~~~~

Each cluster's first tie-low cell drives a net ``spare_<cluster>_low``, and every input of every spare is on it, but for the flops' clock, scan enable and scan input. No spare input is joined to the supply grid. The outputs of the combinational spares and of the tie-high cells stay open. The combinational spares, the tie cells and the low nets are marked ``dont_touch``, so that repair, resizing and buffer removal keep them.

The spare flops stay free, because a flop that may not be touched stops the tree builder. Each flop's D input is on the low net, which is the value that the design's reset gives a register, and its scan enable on ``scan_en``. Its clock pin is joined to its clock port's own net when it is made, so that it becomes a sink of the ungated branch like any register without a clock gate. In the tile that is ``clk``. In the top, the flops of every cluster but one go on ``clk`` and move to the strip's tap with the other strip registers when the trunk is built, and the front end's cluster goes on ``clk_reg``. A flop that an ECO takes into use is then already clocked, balanced and scanned. The chains take the spare flops by location. The tile's four chains grow from 932 to 936 or 937 flops, and the top's ``clk_reg`` chain from 74 to 76.

Use in an ECO
~~~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<kind>_<n>``, for example ``spare_file_dff_3`` or ``spare_g4_aoi22_0``, so an ECO script finds it by name, and finds the nearest cluster from the instances' places. To take a cell into use, the script takes its inputs off the cluster's low net and joins them and its output to the changed logic. A flop keeps its clock, scan enable and chain. The tile's clusters are g0 to g8, row by row from the south-west corner. The top's are a0 to a8 between the pairs, b0 east of the east pair, c0 to c7 above the SRAMs, ``file`` and ``reg``.

Cost
~~~~

=========================================  ===========================  ===========================
Figure                                     Tile                         Top
=========================================  ===========================  ===========================
Spare cells                                243                          399
Share of the synthesized cells             0.98% of 24,866              0.97% of 40,936
Share of the routed cells                  0.85%                        0.75%
Cell area                                  26.90 um2                    48.99 um2
Utilization or strip density, routed       64.3%, 63.9% without them    48.0%, 47.7% without them
Power at SS, of which leakage              14.9 uW, 0.33 uW             33.5 uW, 0.56 uW
=========================================  ===========================  ===========================

The tile keeps its 83.16 um outline and the top its die. The figures are those of the build recorded in run record Spare cells in the base layers. The spares' power is mostly the spare flops' clock pins, and it is summed from the sign-off power reports at SS. The top's figures rest on the SRAM's typical-only view, so they are estimates in that respect.
