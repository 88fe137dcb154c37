Hand-off views
==============

``make views`` gathers the hand-off set of both levels into ``build/views/`` and checks it as integration would load it. The top's netlist is linked in OpenSTA (``sta``) on the kit's libraries of the corner, the tile's Liberty view of that corner and the SRAM's typical view, its SPEF is read, and the SDC of the mode is read as handed over. Each mode and corner runs in a session of its own, as in sign-off. The worst setup and hold slack over all six sessions are then held to the sign-off record in ``runs/signoff.csv``, within 2% of the period (23.5 ps). The tile's routed netlist and SPEF are loaded once at SS to show that they link and annotate.

What the figures rest on
------------------------

In the release run (run record Release sign-off run) the check ran on both levels built afresh at commit d38d801: 0 unresolved cells and 0 of 71,078 loaded nets unannotated in each mode at SS, TT and FF, worst setup 48.2 ps and worst hold 10.1 ps against the record's 60.0 and 9.9 ps, and a manifest of 12 files at d38d801 with a clean tree. The figures below are those of the earlier build.

Both levels were built afresh with ``make gds-top`` from commit e734eb4, the one after the sign-off runs that wrote the record. The tile's RTL changed in that commit (the registered return enable), so the tile and the top were placed and routed again. The set check ran on that build, and its last run wrote the manifest at commit 007854b, with a clean tree.

Results
-------

=========  =====  ======  ==========  ===========  ===========  ========  =======
Level      Mode   Corner  Unresolved  Loaded nets  Unannotated  Setup ps  Hold ps
=========  =====  ======  ==========  ===========  ===========  ========  =======
biela_irc  func   SS      0           70,304       0            44.0      26.1
biela_irc  func   TT      0           70,304       0            210.6     17.3
biela_irc  func   FF      0           70,304       0            286.6     9.4
biela_irc  shift  SS      0           70,304       0            5292.6    26.1
biela_irc  shift  TT      0           70,304       0            5514.9    17.3
biela_irc  shift  FF      0           70,304       0            5635.1    9.4
irc_tile   none   SS      0           30,563       0
=========  =====  ======  ==========  ===========  ===========  ========  =======

The worst setup slack is 44.0 ps against the record's 41.7 ps, and the worst hold slack 9.4 ps against 10.1 ps, both well within 23.5 ps. The top's netlist has 63,591 cells, with the 16 tiles and 4 SRAMs among them. Its 799 open outputs, such as the broadcast outputs of the level-3 tiles and unused outputs of full adders, drive no load, carry no wire and are counted apart. The pin match of the abstract passed (599 pins, 296 north-south pairs), and the top's GDS holds the tile's layout with the same shapes on all 13 layers, placed 16 times.

``signoff run signoff/biela_irc.toml --only parasitics,corners`` on the same layout found 0 of 70,304 loaded nets without parasitics at SS, TT and FF, and noted that one set of RC rules serves the slow and the fast corner. Its three SPEF files are the same byte for byte, so the set holds one SPEF for the three corners, and the manifest says so. The loaded net count agrees with our own.

Which timer
-----------

We first ran the sessions in the router's own timer, on the layout that sign-off had passed with 41.7 ps of setup slack at SS. It reported -63.4 ps at SS in the functional mode, on a path inside the strip from ``u_pivot.g_lane[1].u_lane.u_real.s2_sum[71]`` to ``d[9]``, while hold agreed with sign-off within 0.5 ps. OpenSTA on the same files gave 34.7 ps, 7 ps from sign-off, which times in OpenROAD. The check therefore runs in OpenSTA. The router's setup figures on a loaded hand-off netlist should not be compared with the record.

Reference pins
--------------

Our SDCs take the port budgets from the register nearest the mean clock arrival through the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which integration does not have. ``scripts/views_sdc.tcl`` loads the routed top at SS, TT and FF together, lets ``at_mean_arrival`` pick one register for all three corners, and writes its name in place of each call. On this build that is ``u_pivot.g_lane[1].u_lane.u_real.s2_sum[57]$_DFF_P_/CLK`` for ``clk`` and ``u_regs.u_frontend.settle[0]$_DFFE_PP_/CLK`` for ``clk_reg`` in both modes. Sign-off picks its register at each corner alone, so a port path can differ from sign-off's by the spread of these registers' arrivals from the mean. The slack above already includes that.

Checks on bad inputs
--------------------

Each of our checks that had been run on a bad input by hand is now a fault of the level's sign-off configuration. ``signoff validate`` passed on both configurations, and ``signoff run --only faults`` planted the two that need no layout. The others are planted only at a release, so we ran their build and command by hand on a copy of the project made from an archive of this branch, with the built files they need.

======================  =========  ========================================================  =======================================================
Fault                   Level      Damage                                                    Result
======================  =========  ========================================================  =======================================================
slvt_share              irc_tile   every RVT cell of the synthesized tile made SLVT          caught by sign-off: ``cell_mix: SLVT is 70.8% of the cells``
reset_weight_valid      biela_irc  the weight output's valid loses its reset                 caught by sign-off: ``RESET XPROP FAIL: 78 unknown control outputs``
abstract_pin_layer      irc_tile   the first M5 pin of the abstract moved to M4              by hand: ``FAIL  pin layers match the layout: bc_in_data[0]``
plain_flop              irc_tile   the first scan flop of the placed tile made a plain flop  by hand: ``FAIL  every flop is a scan flop``
scan_chain_cut          irc_tile   ``SI`` of ``g_cell[0].op_a[17]`` tied to 0                by hand: chain to ``scan_out[1]`` tied to 1'b0 after 626 flops
sdc_unmatched_port      irc_tile   an input delay on ``rt_spare``, which is no port          by hand: ``check_placed: FAIL constraint: ... port 'rt_spare' not found``
views_unannotated_net   biela_irc  one loaded net of the top's SPEF dropped                  by hand: ``1 loaded nets unannotated``, in 227 s
latency_tile_netlist    biela_irc  the tile's routed netlist removed                         by hand: ``flat_design: no routed tile netlist``
======================  =========  ========================================================  =======================================================

Each command passed on the clean copy first. On that copy ``make block-latency`` passed at SS, TT and FF in 63 s, and ``make views`` in the functional mode at SS passed in 299 s. The first by-hand run of ``views_unannotated_net`` failed on the clean copy, because the copy had no repository and the manifest could not name the commit. The manifest now records the commit as unknown and the tree as changed in that case.

Not done
--------

Flat timing is not a fault, because ``make flat-timing`` fails on a clean copy too (the return-bus and ``scan_in`` differences listed in ``signoff/pending``), so no damage can turn it from passing to failing. The SRAM's timing rests on its typical-only view at every corner, so the slack of paths through it is an estimate. The tile's SDC is not handed over, so the tile's netlist is checked for links and parasitics only.
