Biela-IRC release 1.0
=====================

Release 1.0 is the first hand-off of Biela-IRC to chip integration. Its design is that of commit d38d801, which the release run took from a clean checkout and an empty build folder through synthesis, layout, the sign-off command at both levels, the hand-off views and our own checks (run record Release sign-off run). The commits after it change only documents, run records and one fault patch.

Contents
--------

=======================  ===============================================================================================
Item                     Contents
=======================  ===============================================================================================
RTL                      Both levels, with ``MS_CELLS`` of 2 and three-stage multiply-subtract cells
Testbench                The top-level bench (12 runs in the sign-off, ``flags_overlap`` and the step-time monitor beside
                         it), unit benches, the reference model and its generated cases
Constraints              SDC of the tile and the top in the ``func`` and ``shift`` modes
Layout scripts           Floorplan, pins, power grid, scan, clock tree and routing of both levels
Views (``make views``)   Tile: GDS, LEF, Liberty at SS, TT and FF, routed netlist and SPEF. Top: GDS with the tile merged
                         in, netlist, SPEF and the SDC of each mode, with a manifest of sizes, checksums and sources
Sign-off                 The configurations of both levels, the specification's locked limits and the pending list
=======================  ===============================================================================================

The views are built by ``make views`` and are not committed. Their manifest names the commit and the database of every file.

Verdicts
--------

==========  ==================  ===============================================================
Level       Sign-off command    Own checks
==========  ==================  ===============================================================
irc_tile    SIGNOFF PASS        latency and skew, SLVT share and utilization, scan shift pass
biela_irc   SIGNOFF PASS        block latency, floorplan, scan shift, views, reset pass;
                                flat timing fails on the return bus
==========  ==================  ===============================================================

Open items
----------

==========================  ================================================================================================
Item                        Figure
==========================  ================================================================================================
Flat timing                 The tile's view differs from flat timing on the return bus by up to 52.2 ps (hold) and 40.0 ps
                            (setup) at SS, against 10 ps. Two broadcast-bus setup slacks differ by 10.2 ps
Global route of the top     2 tracks over capacity on 2 edges over the SRAMs' columns, with a clean detailed route
Estimates                   Power (214.8 mW) and IR drop (1.93% on VDD, 1.82% on VSS at a 40 um bump array) rest on the
                            SRAM's typical-only view
Checks made in part         The top's DRC samples 326 of its 1,628 windows, and LVS traces metal to the cells' pins only
==========================  ================================================================================================

Both levels pass the sign-off command, but the design is not signed off while flat timing misses its agreement. The integration notes give the clocks, budgets, resets, scan and power that the chip must provide.
