Hold repair of release 1.3
==========================

Release 1.2 repaired hold to 16 ps at the top and 15 ps at the tile, with 20 ps for the tile's end delay cells on the return bus, and its sign-off read +14.2 ps and +10.2 ps at FF. The specification's 8 ps hold uncertainty is already in every one of those checks, so the margins only have to cover what the flow cannot see when it repairs. Biela-IRC constraints, section Hold repair margin, derives 8 ps for both levels from the measured loss between the flow's repair and sign-off and from flat timing's hold difference.

Trials on release 1.2's RTL
---------------------------

We first changed the margins alone and rebuilt both levels from the clock tree on, each time followed by the sign-off command's ``slack`` check at both levels. Hold cells are counted in the routed DEF by ``scripts/hold_buffers.py`` (repair's ``hold`` buffers and the tile's ``hold_end`` delay cells).

=========================  ==============  ==============  ==========  ==========  ==========  ==========
Build                      Tile hold       Top hold        Tile setup  Tile hold   Top setup   Top hold
                           cells, um2      cells, um2      SS          FF          SS          FF
=========================  ==============  ==============  ==========  ==========  ==========  ==========
Release 1.2, 15/20/16 ps   1,808, 139.8    2,960, 247.7    +21.7 ps    +10.2 ps    +47.3 ps    +14.2 ps
10 ps                      1,232, 98.0     2,613, 221.3    +21.8 ps    +6.8 ps     +48.2 ps    +9.7 ps
8 ps                       1,114, 88.2     2,788, 245.7    +18.6 ps    +5.8 ps     +34.0 ps    +8.1 ps
=========================  ==============  ==============  ==========  ==========  ==========  ==========

Hold passed at FF in both trials, and the tile lost about a third of its hold cells. Setup did not follow the margin. The tile's worst path at 8 ps was a multiply-subtract product (``g_cell[1].op_c[27]`` into ``s1_product2``), which moves by a few ps from build to build. The top's was the channel stream's valid:

.. code-block:: text

   Startpoint: chan_tvalid (input port clocked by clk)
   Endpoint: u_loader.u_chan_receiver.u_skid.spare_data[134]$_DFFE_PP_
     0.5300    1.0727 ^ input external delay
     0.0255    1.0996 ^ hold15133/Y (BUFx2_ASAP7_75t_R)
     0.0329    1.1326 ^ hold15134/Y (BUFx4_ASAP7_75t_R)
     ...
     0.0628    1.3253 v rebuffer6008/Y (BUFx8_ASAP7_75t_R)
     0.0637    1.3890 v _083373_/Y (AO32x1_ASAP7_75t_R)
     0.0424    1.4314 v hold14991/Y (BUFx4_ASAP7_75t_R)
     ...
     0.0284    1.5590 v hold17453/Y (BUFx2_ASAP7_75t_R)
                              0.0340   slack (MET)

In the skid register of each stream input, ``tvalid`` decided the enable of every data bit, through a fan-out of 40. The data bits come straight from the port with a minimum input delay of 0, so they need hold buffers, and repair put them on the flop's D pin, behind the multiplexer that the enable drives. The late enable path then paid for the hold buffers of the data path, 170 ps at SS on this bit. That is the path that the 16 ps margin of release 1.2 had also made the top's worst (+47.3 ps).

Fix
---

The skid register's two data registers now take the input whenever they are free (``irc_axis_skid``), since neither is read before its valid bit is set. ``tvalid`` reaches only the three control flops, and the data registers' enables come from flops. ``make equiv-rtl`` proves the skid register equal to release 1.2's wherever its output data is valid (``irc_skid_valid``), and the loader's proof covers the receivers that read it.

Release 1.3
-----------

With the rewritten units, the skid register and 8 ps at both levels, the routed build of 07cf302 gave (``slack`` check of the sign-off command, then hold cells by ``scripts/hold_buffers.py``):

======================  ==================  ==================
Figure                  Tile                Top
======================  ==================  ==================
Hold cells              855, 69.3 um2       3,211, 280.2 um2
Setup at SS             +24.4 ps            +97.0 ps
Hold at FF              +8.0 ps             +7.0 ps
======================  ==================  ==================

The tile's hold cells fell from 1,808 to 855, and it placed no end delay cell, since the return bus's feedthrough needs none at 8 ps. The top's rose from 2,960 to 3,211. Most of the rise sits on the top's return registers (``g_stack[*].u_return.data``), which now hold the return bus at the level 0 tiles' ``rt_out`` where the tile's end delay cells used to. Across the block the hold cells fell from 31,888 (16 tiles and the top) to 16,891.

The top's worst setup path is now in a SINR lane (``u_weight_out.g_lane[1].u_lane.u_real``, from ``s2_sum`` to the rounded result ``d``), at +97.0 ps, and no port path is among the fifteen worst. The tile's worst is a multiply-subtract product. The release run's figures are in the run record Release sign-off run.

Not done: the trials ran the ``slack`` check alone, not a whole sign-off run, and they were not repeated with other seeds.
