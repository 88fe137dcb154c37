Outline of release 1.3
======================

The floorplan derives the strip's rows from the synthesized netlist at every build (``flow/biela_irc/floorplan.py``). It takes the top's own cell area from the cell LEFs, divides it by the density that the strip was planned for, 0.45, and adds rows above the SRAMs until the strip holds that much row area, never less than 14 um of rows, the shortest piece that the tap step keeps. The die follows from the strip, the gap of 8.64 um and the array. Release 1.3's netlist needed no other input to move it. The figures below are those that the floorplan step printed in the builds of release 1.2 (b8bac3a) and of release 1.3 (07cf302).

==============================================  ====================  ====================
Figure                                          Release 1.2           Release 1.3
==============================================  ====================  ====================
Top's own cells, synthesized                    51,200                40,741
Their area by the cell LEFs                     7,485 um2             6,278 um2
Rows needed at 0.45                             16,633 um2            13,951 um2
Rows beside the SRAMs, up to y = 36.99 um       11,125 um2            11,125 um2
Rows above the SRAMs                            15.0 um (by area)     14 um (the minimum)
Strip height                                    52.92 um              50.76 um
Strip's row area                                17,356 um2            16,565 um2
Density of the rows open to logic               0.457                 0.403
Die                                             368.50 x 436.32 um    368.50 x 434.16 um
Die area                                        160,782 um2           159,986 um2
==============================================  ====================  ====================

The strip lost one step of the y grid (2.16 um) and the die 796 um2 (0.5%). The 14 um minimum now sets the strip's height, so the strip is no longer sized by its logic. Its rows hold 40% of logic, which leaves room for the clock tree, repair and hold buffers. After routing, the top's cells and taps fill 29.1% of all rows, the SRAM halos and the rows kept empty east of the east pair included (``make check-top`` of the release run). Every rule of ``make check-floorplan-top`` holds: channels of 6.70 to 9.72 um, both SRAM pairs on their VDD bump columns (x = 7.68 and 327.68 um), and the bump map equal to the sign-off configuration's feed points. No bump row lay in the 2.16 um that the die lost, so the feed points did not change.

Tile outline
------------

The tile's floorplan step prints the side that 58% utilization would give from the netlist's cells with their scan twins. It gave 83.82 um for release 1.2's 24,951 cells and 83.51 um for release 1.3's 24,866, a move of 0.31 um, which is more than one placement row (0.27 um). Both lie above the outline of 83.16 um that was fixed at the RTL freeze, whose die area of 6,915.6 um2 is the specification's goal for the tile (6,916 um2 at most). Re-deriving the outline at 58% would give 83.70 um on the side grid and 7,006 um2, over that goal, so the tile keeps 83.16 um. Its utilization at the floorplan fell from 58.9% to 58.5%, and routed it is 64.1%.
