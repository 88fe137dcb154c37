Flat timing against the tile's views
====================================

``make flat-timing`` times the top in each mode (func, shift) and at each corner (SS, TT, FF), one session each, in two ways. The model session reads the top's netlist with the tile's Liberty view of that corner, as sign-off does. The flat session reads the top's netlist and the tile's routed netlist, links the top, and reads the top's parasitics and the tile's routed SPEF once for each of the 16 instances (``read_spef -path``). Both read the top's SDC of the mode with the clock tree built and propagated, and both count the port budgets from the same register (constraints page, section Port reference). ``scripts/flat_timing.tcl`` writes a report for each session, and ``scripts/flat_compare.py`` compares the two reports of each mode and corner against the specification's 10 ps.

What the comparison covers
--------------------------

Every path that crosses a tile pin is compared twice, once at the pin and once at its endpoint. The clock pins of the tiles are left out, because the top's clock tree is timed by the latency check (run record Clock insertion delay and skew over the whole block).

==========================  ======================================================================  =============================
Figure                      What is compared                                                        Checks
==========================  ======================================================================  =============================
Worst slack at a tile pin   The worst slack of every path through the pin, each edge apart          setup and hold, rise and fall
Worst slack at an endpoint  For each tile pin, the worst slack at each endpoint reached through it  setup and hold
Whole design                The worst setup and hold slack of each view, printed only               ---
==========================  ======================================================================  =============================

On the view a tile input is itself the endpoint of every path into the tile, since its setup and hold arcs stand for all the registers behind it. Flat, a path that ends inside a tile is therefore filed under the tile input at which it last entered, and the flat figure for that endpoint is the worst over the tile's registers behind that input. Both views then list the same 14,272 pairs of tile pin and endpoint in every run. An endpoint outside the tiles (a register, an SRAM pin or an output port of the top) keeps its own name. The comparison fails on a slack that differs by more than 10 ps, on a pin or endpoint that is timed in one view only, on reports that name different reference registers, on a report that is missing, cut short or unreadable, and on a level that is not routed.

The per-pin figure does not bound the per-endpoint ones. Where one pin leads to several endpoints, only the worst of them shows at the pin, and the others can differ more. At SS the hold slacks at the pins of the return bus agree within 3.6 ps, while at the top's pivot and return registers behind the same pins (``u_pivot.pivot[5]``, ``g_stack[1].u_return.data[29]``) they differ by up to 8.5 ps.

The comparison does not cover:

- paths that cross no tile pin, such as the top's own paths and its port paths into the control strip, which sign-off times on the views,
- the slack of each register inside a tile beyond the worst one behind its input, because the view holds one check for each input and the tile's own sign-off times the rest,
- the two edges of an endpoint apart (the per-pin figure keeps them apart),
- the 5% OCV as sign-off applies it with its own extraction. Both sessions read the flow's parasitics and the derates of the SDC.

Results of release 1.1
----------------------

The release run of 1.1, a clean ``make signoff SIGNOFF_FLAGS=--release`` of commit c2255fb, timed the open return pass (run record The open return pass) on the SRAM pairs, and the check passed in every mode and corner. Both sessions still ran in the router's own timer.

=========  ==========  ===========  =========  ==========  ==================  ==================
Run        Setup flat  Setup model  Hold flat  Hold model  Largest difference  Where
=========  ==========  ===========  =========  ==========  ==================  ==================
func SS    -50.9       -50.9        24.4       24.4        8.0                 ``rt_in_data`` setup
func TT    218.9       218.9        17.3       17.3        7.1
func FF    293.5       293.5        10.4       10.4        5.7
shift SS   5313.4      5313.3       24.4       24.4        8.0
shift TT   5534.1      5534.0       17.3       17.3        7.1
shift FF   5656.8      5656.8       10.4       10.4        5.7
=========  ==========  ===========  =========  ==========  ==================  ==================

The return bus, which differed by up to 52.2 ps in release 1.0, now differs by at most 8.0 ps (setup) and 2.6 ps (hold) at SS at the pins, and the broadcast bus by at most 7.2 ps (setup) and 5.8 ps (hold), where two of its setup slacks differed by 10.2 ps before. The broadcast difference fell with the new tile's layout, and its cause was not traced. The worst setup slack of both sessions at SS, -50.9 ps, lies inside the top and crosses no tile pin, where sign-off gives the top +53.2 ps on the same layout. The router's own timer is that far from sign-off on a loaded netlist with read parasitics (run record Hand-off views, section Which timer), so the sessions' absolute slacks are not comparable with sign-off's, though both views share that error.

What the figures rest on
------------------------

The figures below are those of the release run of 1.0, the step ``flat-timing`` of a clean ``make signoff`` of commit d38d801 from an empty build folder: the tile with the gated return pass and the shortened timetable, and the top on the SRAM grid with the strip's clock aimed at 520 ps. Both levels were built afresh by that run. The earlier figures, on the tile of the RTL freeze, follow below them.

Results
-------

Each run compares 33,280 slacks at 9568 tile pins and 28,544 slacks at 14,272 pairs of tile pin and endpoint. The columns give the worst slack of the whole design in each view and the largest difference in each group, at the pins and at the endpoints, all in ps.

===========  ==========  ===========  =========  ==========  ===============  ===============  ===============  ===========  ===========
Run          Setup flat  Setup model  Hold flat  Hold model  Return setup     Return hold      Broadcast        ``scan_in``  Other
                                                             (pin, endpoint)  (pin, endpoint)  (pin, endpoint)
===========  ==========  ===========  =========  ==========  ===============  ===============  ===============  ===========  ===========
func SS      -52.0       -52.0        25.9       25.9        40.0, 40.0       52.2, 50.3       10.2, 9.8        0.7          0.5
func TT      217.1       217.1        17.6       17.6        31.1, 31.1       26.6, 24.2       8.0, 7.8         0.3          0.4
func FF      291.0       291.0        10.1       10.1        24.7, 24.7       13.8, 13.3       7.3, 6.4         0.2          0.2
shift SS     5252.6      5252.5       25.9       25.9        40.0, 40.0       52.2, 50.3       10.2, 9.8        0.7          0.5
shift TT     5476.6      5476.5       17.6       17.6        31.1, 31.1       26.6, 24.2       8.0, 7.8         0.3          0.4
shift FF     5605.1      5605.0       10.1       10.1        24.7, 24.7       13.8, 13.3       7.3, 6.4         0.2          0.2
===========  ==========  ===========  =========  ==========  ===============  ===============  ===============  ===========  ===========

The return bus misses in every run, as the section The gated return pass explains, and two broadcast setup slacks at SS differ by 10.2 ps, just over the 10 ps. Every other pin and endpoint agrees within 0.7 ps, the port paths from ``scan_in`` included. The worst setup slack of both views at SS, -52.0 ps, lies inside the top's reciprocal unit and crosses no tile pin. It comes from the router's own timer on the flow's parasitics, where sign-off, with its own extraction, gives the top +60.0 ps (run record Hand-off views, section Which timer).

Results on the tile of the RTL freeze
-------------------------------------

These came from the route of the tile at 05:45 and the top's final database of 06:39 on 23 December, before the return pass was gated. Before is the same database timed, in functional mode only, with the scripts that counted the flat port budgets from the mean over every register.

===========  ==========  ===========  =========  ==========  ============  ================  ===============  ===============
Run          Setup flat  Setup model  Hold flat  Hold model  Return setup  ``scan_in``       Other pins       Other endpoints
                                                             (pin, endp.)  (before / after)
===========  ==========  ===========  =========  ==========  ============  ================  ===============  ===============
func SS      -63.4       -63.4        27.6       27.6        267.6, 267.6  37.5 / 0.7        9.5              9.1
func TT      218.9       218.9        17.5       17.5        185.8, 185.8  11.3 / 0.3        8.4              7.6
func FF      293.1       293.1        10.4       10.4        139.9, 139.1  6.2 / 0.2         7.0              6.3
===========  ==========  ===========  =========  ==========  ============  ================  ===============  ===============

Port reference. The flat session took the mean clock arrival over every register, the tiles' included, while the views see only the top's own. At SS that mean is 501.7 ps flat against 537.4 ps on the views, and the flat session picked a tile register as the reference. The port paths from ``scan_in`` into level 3 moved by up to 37.5 ps. The flat session now reads a copy of the SDC with the register that the model session picked, and the reports show the same pin in both views::

    flat_timing: model in func at slow, 9568 tile pins, 14272 endpoints through them, worst setup -63.4, worst hold 27.6, mean clock arrival clk 537.4, clk_reg 78.1 ps
    flat_timing: port reference {clk u_weight_out.h_low[127]$_DFFE_PP_/CLK}, {clk_reg u_regs.u_frontend.reg_rdata[22]$_DFFE_PP_/CLK}
    flat_timing: flat in func at slow, 9568 tile pins, 14272 endpoints through them, worst setup -63.4, worst hold 27.6, mean clock arrival clk 501.7, clk_reg 78.1 ps
    flat_timing: port reference {clk u_weight_out.h_low[127]$_DFFE_PP_/CLK}, {clk_reg u_regs.u_frontend.reg_rdata[22]$_DFFE_PP_/CLK}

The hold slack from ``wgt_tready``, which was 45.6 ps on the views and 19.0 ps flat on the earlier extraction of the top, is 70.3 ps in both views on this database.

Return bus. At SS, the setup slacks through ``rt_in`` and ``rt_out`` are up to 268 ps better flat than on the view, at the pins and at the top's return registers alike. The top ties ``rt_in`` of every level-3 tile to 0. Flat, that constant blocks the path from ``product_active`` through the return OR (``_26068_``) to ``rt_out``. The view can't see the tie and keeps that path as a second arc from ``clk`` to every ``rt_out`` bit, 636 ps at the smallest slew and load at SS against 365 ps from the return port register, and its arcs from ``rt_in`` to ``rt_out`` carry that arrival down through levels 2 to 0. The view is pessimistic and no slack is lost. The tile on main gates the return pass with a registered enable, so that every arc from ``clk`` to ``rt_out`` starts at a register as fast as the return port register. The section The gated return pass gives what the registered enable left.

The gated return pass
---------------------

We tried three designs of the pass, each taken through the tile's flow, its views, the top's flow and this check. The figures are the largest differences at SS on the return bus, in ps, from the flow's own databases of each attempt.

===================================================================  ===========  ==========  ===========
Pass enable                                                          Setup        Hold        Tile flops
===================================================================  ===========  ==========  ===========
``product_active`` gates the pass (before)                           267.6        3.6         3569 - 13
One registered enable a byte and one for the valid bit (kept)        40.0         52.2        3569
One registered enable a bit, repaired freely                         87.1         68.7        3652
One a bit, on the port register's master and held against resizing  42.0         43.9        3652
===================================================================  ===========  ==========  ===========

The registered enable took out the slow arc through ``product_active``. What is left is the difference between two register arcs. At level 3 the tied ``rt_in`` blocks the arc from the enable, so flat timing sees only the arc from the return port register, while the view takes the worse of the two, the later one for setup and the earlier one for hold. Repair gives the two registers different masters (at FF the enable was an SLVT flop 12 ps faster than the RVT port register), the enable drives eight gates where the port register drives one, the OR's two inputs have different arcs, and the two flops sit on different clock leaves of the tile's tree. An enable a bit, repaired freely, made it worse, because repair then chose even more freely. Holding both on one master brought it to 44 ps, since the clock leaves and the gate's input arcs still differ. We kept the byte enables, which add 13 flops and need no hold on the layout.

The check therefore still fails on the return bus, by up to 52 ps where the specification asks for 10, and the item stays on the pending list. The difference is pessimism of the view at level 3 in both directions, and sign-off times the top on the views. A pass that needs no enable, with an idle tile driving zeros during the weight product, would remove the arc, but it changes the product's protocol between the levels and was not tried.

Checks on bad inputs
--------------------

Each of these failed on copies in ``build/flat/broken/``:

==============================================================  ===============================================================================
Bad input                                                       Result
==============================================================  ===============================================================================
Model report whose reference for ``clk`` names no register      The flat session stopped in ``read_sdc``: ``-reference_pin names nothing``
(``u_weight_out.no_such_register/CLK``)
Model report that gives its ``clk`` pin under another clock     ``gives no reference pin for clk``
SDC copy with ``[at_mean_arrival  clk_reg]`` (two spaces)       ``has no '[at_mean_arrival clk_reg]' to replace``
Reports that name different ``clk`` registers                   ``the two views in func at fast time the ports from different registers``
Flat report copied as the model one, one endpoint slack         ``1 over 10 ps`` and FAIL. Moved by 9 ps, and unchanged, the same copy passed
moved by 11 ps
The same copy with that endpoint's line removed                 ``2 timed in one view only`` and FAIL
==============================================================  ===============================================================================

Not done
--------

The comparison covers the paths that cross a tile pin. It does not cover the top's own paths, which sign-off times on the views, nor each register inside a tile beyond the worst one behind its input. The 10.2 ps broadcast difference was not traced.
