Biela-IRC floorplan
===================

The top ``biela_irc`` is a 4x4 array of the hardened tile over a control strip that runs along the south edge of the die. The four SRAMs stand in the strip, one under each stack, and the strip's logic fills the rows around them. Every figure below follows from the tile's abstract and the SRAM's LEF, and ``flow/biela_irc/floorplan.py`` derives them again on every run, so a new tile size moves the whole floorplan with it. The tables give the figures for the current tile abstract, 70.2 um square. It is a preliminary abstract, so these figures are estimates until the tile's own hand-off views replace it.

Die and array
-------------

The tiles stand on a grid that repeats the tile's own tracks. A step in x is a multiple of 0.432 um (eight sites and nine M5 tracks) and a step in y a multiple of 2.16 um (eight rows and 45 M4 tracks). With that, every copy sees the same tracks, and the north pins of one level meet the south pins of the level above on the same M5 track. The pitch of the array is the largest such step that keeps the channel at 10 um or less.

===============================  ==================  =====================================================
Figure                           Value (um)          Derivation
===============================  ==================  =====================================================
Tile                             70.20 x 70.20       tile LEF
Array pitch                      79.92 x 79.92       largest grid step up to tile + 10 um
Channels                         9.72                pitch - tile
Array                            309.96 x 309.96     3 pitches + 1 tile
Margins beside and above array   9.72 and 10.80      one channel, rounded to the grid above the array
Core margin                      1.08                four rows
Strip height                     50.76               SRAM, halo and 14 um of rows above it (below)
Gap from strip to array          10.80               one channel, rounded up to the y grid
Die                              331.78 x 384.48
Core                             329.62 x 382.32
===============================  ==================  =====================================================

The array starts at (10.80, 62.64). Tile ``u_tile_s<S>_l<L>`` has its lower left corner at (10.80 + 79.92 S, 62.64 + 79.92 L), in R0.

Control strip
-------------

The strip holds the SRAMs and the top's own logic. Its height is set by the SRAM, which is 33.6 um tall and stands upright. The SRAM sits 2.16 um above the die edge, so that its M4 pins fall on the M4 tracks, and a halo of 1.08 um is kept clear around it. Above the SRAMs we keep at least 14 um of full-width rows, which is the shortest row piece that gets a tap near both of its ends. The top's logic needs far less. At 19,500 cells of 0.13 um2 on average it takes about 2,540 um2, against about 15,300 um2 of rows in the strip. The rows above the SRAMs and between them therefore stay at a low density, which leaves room for the buffers and hold cells that the stack buses and the SRAM inputs need.

SRAM S serves stack S and stands at the outer end of that stack's span, with its pin edge turned towards the middle of the stack, where the stack's launch logic sits. The two western SRAMs are mirrored. The pivot unit and the sequencer then have the middle of the strip, under the channel between stacks 1 and 2.

=====  ==================  ===========  ================
SRAM   Lower left (um)     Orientation  Pin edge faces
=====  ==================  ===========  ================
0      (10.80, 2.16)       MY           east
1      (90.72, 2.16)       MY           east
2      (232.47, 2.16)      R0           west
3      (312.39, 2.16)      R0           west
=====  ==================  ===========  ================

The SRAMs are found by their cell and taken in the order of their instance names, which carry the bank index. The tiles are found by their cell, and their stack and level are read from the instance name.

Keep-outs
---------

Rows are cut around every macro with a halo of 1.08 um, and a row piece narrower than 14 um is dropped. That removes every row from the channels between stacks and from the margins beside the array, which carry wires only. The channels between levels and the margin above the array keep their rows, for the H-tree's buffers and for repeaters on the reset and scan-enable nets, but soft placement blockages cover them. Global placement then keeps the strip's logic in the strip, while the legalizer may still put a buffer there.

Pins
----

Each interface enters the strip on the side nearest the units that serve it. The streams and the weights sit on the strip's part of the west and east edges, alternating between M4 and M6 and spread over the strip's height. The south edge carries the clock at the foot of the trunk, with the resets and scan enable next to it, the register port east of them and the scan ports under the stacks that their chains pass through.

=================================  ==========  ========  ===============================================
Ports                              Edge        Layers    Position (um)
=================================  ==========  ========  ===============================================
``cov_*`` (195)                    west        M4, M6    y 2.1 to 26.3
``chan_*`` (195)                   west        M4, M6    y 26.7 to 50.8
``wgt_*`` (195)                    east        M4, M6    y 2.1 to 50.8
``clk``                            south       M5        x 165.78, the trunk's foot
``rst_n``, ``scan_en``             south       M5        3.0 to 1.5 west of ``clk``
``clk_reg``, ``rst_reg_n``         south       M5        1.5 to 3.0 east of ``clk``
``reg_*`` (75)                     south       M5, M7    6 to 42 east of ``clk``
``scan_in``, ``scan_out`` 4S..4S+3  south       M5        12 to 19 east of stack S's west edge
``scan_in[16]``, ``scan_out[16]``  south       M5        44 and 45 east of ``clk``
=================================  ==========  ========  ===============================================

Power grid
----------

The strip and the channels have the standard-cell grid of the tiles, with M1 and M2 rails under M5 and M6 straps. Over it, M7 straps run across the whole die, tiles included, and an M8 and M9 mesh covers the die. The M9 straps are the block's supply pins. Over each tile the M7 straps land on the tile's M6 supply pins, and over each SRAM extra M5 straps land on its M4 pins.

=======  ==========  ==========  ==========================================
Layer    Width (um)  Pitch (um)  Where
=======  ==========  ==========  ==========================================
M1, M2   0.018       0.54        every row (rails)
M5       0.120       2.16        strip and channels, and over each SRAM
M6       0.288       4.32        strip and channels
M7       0.544       10.24       whole die, joins the tiles' M6 pins
M8       1.600       20.0        whole die
M9       1.600       20.0        whole die, block supply pins
=======  ==========  ==========  ==========================================

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of 0.114 um, because the default via arrays break the cut spacing rules there. The static drop of the top's grid is limited to 2% of the supply (Biela-IRC specification, section Sizes and margins). It has not yet been analysed.

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk of placed buffers runs up the channel between stacks 1 and 2 to the middle of the array, and an H-tree of placed buffers fans out from there to the 16 tile clock pins, which sit at the middle of each tile's west edge. The tile pins form a 4x4 grid with the array's pitch, so the nodes of the H-tree, the centres of that grid's halves and quarters, all fall in the channels between levels. Each quarter node drives the four tile pins around it over 80 um of wire each.

===================  ===================  =================================  ================
Buffer               Cell                 Place (um)                         Arrival (ps)
===================  ===================  =================================  ================
``clock_trunk_0``    BUFx16f LVT          (165.78, 3.08), above the pin      31
delay stages         BUFx12f LVT          beside ``clock_trunk_0``           49 (one stage)
``clock_trunk_1``    BUFx16f LVT          (165.78, 49.84), top of the strip  99
``clock_trunk_2``    BUFx16f LVT          (165.78, 137.70), first crossing   139
``clock_root``       BUFx16f LVT          (130.83, 217.61), array centre     193
``clock_half_*``     BUFx16f LVT          x 50.91 and 210.75                 241
``clock_quad_*``     BUFx12f LVT          x 50.91 and 210.75, y 137.7, 297.5  286
tile clock pins                                                              314 to 315
===================  ===================  =================================  ================

Arrivals are the late arrivals at SS with 5% derates, after the tree is built and with placement wires. The stages at the trunk's foot are counted after the tree is built: one stage is put in to learn its delay, and then as many as bring the mean at the tile pins nearest to 310 ps, the middle of the 300 to 320 ps that the specification gives the top.

The strip's registers hang on a tap that branches off the trunk's foot through a line of BUFx4 delay stages. The tree builder builds the tree below that tap, and below every clock gate, and leaves the trunk and the H-tree as they are. The line is then set, stage by stage, so that the mean arrival at the strip's registers comes nearest to 540 ps, the mean arrival of the tile registers. A stage is worth about 31 ps.

The SRAM clock pins stay off the tree while it is built, because the tree builder would clock them well before the registers next to them. Each is then joined to the leaf of the strip's tree whose driver is nearest, taking only leaves that no clock gate and no odd number of inverters lie behind. ``clk_reg`` has a small tree of its own from the tree builder.

==========================================  ==================  ==================
Clock budget at SS                          Specification (ps)  Placed, est. (ps)
==========================================  ==================  ==================
Block pin to tile pin                       300 to 320          314 to 315
Inside the tile                             200 to 260          from the tile
Strip registers, mean arrival               about 540           542
==========================================  ==================  ==================
