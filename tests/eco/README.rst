ECO self-test case
==================

This folder holds a small layout on which ``make eco-selftest`` runs the ECO stage's scripts in about ten seconds, without the routed top, the router or sign-off. The design is a two-bit event counter with a full flag. Its base is written as the router leaves a netlist (scan flops on a small clock tree, buffered ports, one scan chain) with one spare cluster, ``a0``, of two copies of the top's mix. The patched netlist is written as synthesis leaves one, and adds a sticky overflow flag that the full flag also reads. Scan enable is held at 0 throughout, and ``status_out`` shows ``status_q``.

==============================  ================================  ==========================================
Register                        Base next state                   Patched next state
==============================  ================================  ==========================================
``u_regs.event_q$_DFF_P_``      ``event_in``                      unchanged
``u_regs.count_q[0]$_DFF_P_``   ``count0 ^ event``                unchanged
``u_regs.count_q[1]$_DFF_P_``   ``count1 ^ (count0 & event)``     unchanged
``u_regs.status_q$_DFF_P_``     ``count0 & count1``               ``(count0 & count1) | (event & ~sticky)``
``u_regs.sticky_q$_DFF_P_``     (none)                            ``sticky | (event & count0 & count1)``
==============================  ================================  ==========================================

Expected change
---------------

The new register is placed on ``spare_a0_dff_0``, whose clock leaf comes from port ``clk``. The status register's D moves from ``_008_`` to the output of ``spare_a0_oai22_0``, because the patched gates map onto two spares where the old function joined with the new term takes three. Six spares are used in all. The carry is read from ``net5``, its buffered copy beside the cluster, rather than from ``_006_``.

Twelve nets change. ``_001_``, ``_002_``, ``_003_``, ``net5`` and the first spare flop's chain net only gain pins and get a branch. ``_008_`` keeps only its driver and loses its wires, which include a hop on M4, so compare must report M4 and V3 as changed even though every new wire stays on M1 to M3. ``routed.def`` stands in for the router's output and is drawn by hand for exactly this change list, and the figures that compare must give for each layer are counted from it and ``base.def`` in ``eco_selftest.py``. If a new release of the synthesis tool maps the case differently, the route plan check fails first, and ``routed.def`` and those figures are redrawn from the new plan.

The test also evaluates the netlists itself over all 64 states and inputs: the base and the patched netlist against the table above, and the base with the change list against the patched one. A second run of the logic step with another hash seed must write the same change list and the same sources for the synthesis tool.

Bad inputs
----------

Each of these must end in exit 1 with its message, and the test fails if one passes.

=====================================================  ================  ============================================================
Input                                                  Step              Message
=====================================================  ================  ============================================================
Spares' clock leaf behind a clock gate                 logic             ``no spare flop on clock clk for new register ...``
Patched netlist without ``count_q[1]``                 logic             ``the patched netlist lacks 1 registers of the base ...``
``route_new_wire.rpt``, a violation on ``eco_net_3``   route-check       ``1 violations touch the ECO's new wires``
Router's DEF without ``eco_net_2``                     splice            ``the router's DEF lacks nets ['eco_net_2']``
``--plant spare_a0_nand3_0``                           splice            ``no component spare_a0_nand3_0 to move``
=====================================================  ================  ============================================================

The two netlist variants and the short router's DEF are written into the build folder by the test, from the files here.
