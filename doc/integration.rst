Biela-IRC integration notes
===========================

Biela-IRC is delivered as a hard block for the baseband SoC of the radio unit, which carries four of them, one for each uplink carrier. The block is the top ``biela_irc``, with 16 copies of the hardened tile ``irc_tile`` and four SRAMs inside. It takes the covariance from the estimator, which is placed next to it, and the channel columns on a second stream, and it sends the weights to the equalizer. What is seen at its ports and registers is specified in Biela-IRC interface.

Hand-off views
--------------

The block is handed over as these views.

=========  =======  ================================================================================
Level      View     Contents
=========  =======  ================================================================================
irc_tile   GDS      Layout of the tile
irc_tile   LEF      Abstract with the pins of the north, south and west edges and the M6 supply pins
irc_tile   Liberty  Timing model at SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V)
biela_irc  GDS      Layout of the block, with the tile layout merged in
biela_irc  Netlist  Gate-level netlist of the top, with the tiles and SRAMs as instances
biela_irc  SPEF     Extracted parasitics of the top
biela_irc  SDC      Constraints of the ``func`` and ``shift`` modes
=========  =======  ================================================================================

``make views`` gathers the set into ``build/views/`` once both levels are built (``make gds-top views-tile``), together with the tile's routed netlist and SPEF, and writes ``build/views/MANIFEST.json``. The manifest gives each file's size and SHA-256, the file and database it was taken from, and the commit, marked dirty when the tree had changes. ASAP7 has one set of RC rules, so one SPEF of the top serves SS, TT and FF, as it does in sign-off. The SDC of each mode is the committed one with its reference pins written out, so it can be read without the sign-off command's SDC procedures.

Before the manifest is written, the set is loaded as integration would load it, and any failure stops the target.

==========  ===================================================================================================
Check       Passes when
==========  ===================================================================================================
Pin match   The tile abstract's pins match the tile's RTL ports and the pins of its layout
GDS         The top's GDS holds the tile's layout, placed once for every tile instance of the netlist
Link        The top's netlist links in OpenSTA on the kit's, the tile's and the SRAM's Liberty with no cell missing
Parasitics  Every net with a load carries parasitics from the SPEF, in each mode at SS, TT and FF
Slack       The worst setup and hold slack over both modes and all corners lie within 2% of the period of the
            figures in ``runs/signoff.csv``
==========  ===================================================================================================

The results of the latest check are in the run record Hand-off views.

The SRAM is the kit's ``fakeregfile_128x64`` (8.36 um by 33.6 um). The kit gives it an abstract and a Liberty view at typical conditions only, and no layout. Timing and power figures that involve the SRAM are therefore estimates, and on the chip a memory of the same outline and pins takes its place.

Clocks and resets
-----------------

The chip must supply these clocks and resets.

=============  =========================================  =================================================
Port           Requirement                                Note
=============  =========================================  =================================================
``clk``        850 MHz in ``func``, 100 MHz in ``shift``  Compute clock of the array and the strip
``clk_reg``    200 MHz in ``func``, 100 MHz in ``shift``  Asynchronous to ``clk``, no phase relation needed
``rst_n``      Active low, asserted at any time           Resets the ``clk`` domain and the three streams
``rst_reg_n``  Active low, asserted at any time           Resets the register-port front end alone
``scan_en``    Low in functional operation                High only in scan shift
=============  =========================================  =================================================

Both resets are synchronized inside the block, so they can be asserted and released at any time. Their minimum lengths and what each does at the ports are given in Biela-IRC interface, section Resets.

The insertion delay of ``clk`` from the block's clock pin to every register, tile registers included, is at most 595 ps at SS. The chip's clock tree balances this against the estimator and the equalizer. The split of that delay between the top and the tiles is derived in Biela-IRC specification, section Sizes and margins.

Port timing budgets
-------------------

Each budget is the delay outside the block on every port of an interface, inputs and outputs alike, counted from the mean clock arrival at the block's registers. The minimum external delay is 0. Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

=============  =====  =======  =======  =================================
Ports          Mode   Clock    Budget   Neighbour
=============  =====  =======  =======  =================================
``cov_*``      func   clk      470 ps   Estimator, adjacent
``chan_*``     func   clk      530 ps   Channel source
``wgt_*``      func   clk      590 ps   Equalizer, farther away
``reg_*``      func   clk_reg  2.25 ns  Register master
``scan_in*``   shift  all      4.0 ns   Tester, at the 10 ns shift period
``scan_out*``  shift  all      4.0 ns   Tester, at the 10 ns shift period
=============  =====  =======  =======  =================================

The constraints that apply these budgets, and every timing exception with its reason, are given in Biela-IRC constraints.

Power
-----

The block's power mesh is on M8 and M9, and its supply pins are the M9 straps. The static IR drop inside the block is limited to 3% per rail, and Biela-IRC specification, section Sizes and margins, shows how it is shared between the top and the tiles. The drop of the chip's grid up to the block's supply pins comes on top of it. The straps' widths and pitches are given in Biela-IRC floorplan, section Power grid.

The tile's latest sign-off run measured 10.1 mW for one tile over the sustained workload, at the typical corner (the copy at stack 0, level 0). Sixteen copies at that figure would draw about 162 mW. The power of the top's own cells and SRAMs has not been measured yet. It will come from the same workload on the routed top.

Registers
---------

The register map, the four-phase handshake on the register port and the reset values are given in Biela-IRC interface, section Registers. After ``rst_n`` the enable bit in CTRL is 0, and no covariance packet is accepted until software sets it.

What the block expects of its neighbours
----------------------------------------

* The covariance source, the channel source and the equalizer are reset together with ``rst_n``. After a reset, the next covariance packet and the next channel packet form the first pair.
* Packets pair in order. The n-th covariance packet after reset goes with the n-th channel packet, and the weights of each matrix leave in the same order.
* Both sources follow the AXI4-Stream rules and hold a beat until it is taken. The block can hold ``cov_tready`` and ``chan_tready`` low for long stretches, because a covariance beat is written at most once every three cycles and because the inputs stall in the end when the weights stream stalls.
* The equalizer can hold ``wgt_tready`` low for any time. No weight row is lost, and the throughput of one matrix every 448 cycles holds only while ``wgt_tready`` is high.
* A new DIAG_LOAD value applies from the next covariance packet whose first beat is accepted after the write reaches the ``clk`` domain. Software that needs a given loading on a given matrix writes it before that matrix's first beat.
* The register master keeps to the four-phase handshake and drops ``reg_req`` while ``rst_reg_n`` is asserted.

Status
------

The design is not yet signed off. The RTL is frozen at commit 0378f33.

The tile passed sign-off on its routed layout, with all 27 checks that apply to it (run record irc_tile from placement to GDS), and ``make views-tile`` writes its LEF and its Liberty views at SS, TT and FF from that layout. The top has scan in its strip, is routed with no violation and has a GDS with the tile's GDS merged in. Its second whole sign-off run gave SIGNOFF PASS with 30 checks, ``levels`` included, with its supplies fed along the M9 straps (run record biela_irc with scan, from the clock tree to GDS, and runs/biela_irc_signoff_final.txt). Its setup slack is 41.7 ps at SS and its hold slack 10.1 ps at FF.

Three items are open. Fed at a 40 um micro-bump array, the top's VDD drops 2.20% at the SRAMs' supply pins, over its 2% (run record biela_irc static IR drop at bump feed points). Timed flat with the routed tiles, the top does not agree with its timing on the tile's views to within 10 ps. On the return bus the tile's Liberty view is up to 268 ps pessimistic at SS, because it cannot see that the return inputs of level 3 are tied to 0, and the ``scan_in`` port paths differ by up to 27.7 ps, because the two sessions count the port budgets from different mean clock arrivals (run record Flat timing against the tile's views). Step 10 of the elimination takes 21 cycles against the 20 of the pivot-step loop (Biela-IRC design review, finding 17).

The hand-off set is gathered and checked by ``make views``. It is not released until the design is signed off.
