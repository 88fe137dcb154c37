biela_irc static IR drop at bump feed points
============================================

The first whole sign-off run of the top fed each supply over its whole M9 straps, the block's supply pins, and read 1.42% of drop with each tile counted at the 10.1 mW of its own sign-off run and each SRAM at 2.5 mW (211.6 mW in all). A feed along every strap shows little, so the top's configuration now gives the sign-off command feed points where a flip-chip micro-bump array would land: bumps at a 40 um pitch, VDD and VSS in alternate columns over their M9 straps, each bump of about 16 um taken as three points along its strap.

===============================================  ===========  =============  ==============================
Feed                                             VDD drop     VSS drop       Worst place
===============================================  ===========  =============  ==============================
Whole M9 straps (first whole run)                1.42%        1.42% or less  ---
Bumps from x = 27.68 um (VDD), 45.08 um (VSS)    2.62%        3.12%          supply pins of SRAM 0
Bumps from the west edge, x = 7.68 and 25.08 um  2.20%        1.98%          supply pins of SRAMs 3 and 0
===============================================  ===========  =============  ==============================

The first bump map left the die's west edge 20 to 40 um from the nearest bump, and the worst drop sat at SRAM 0 in the south-west corner of the strip. With the columns started at the west edge the VSS drop meets the top's 2% and VDD misses by 0.2 points. Both worst points lie at SRAM supply pins, which the strip's grid reaches only through M5 straps of 0.12 um at a 2.16 um pitch over each SRAM, so the drop is local to the SRAMs and not in the mesh. Widening those straps, or adding M6 and M7 straps over the SRAMs, is the fix, and it needs a new run of the top. Until then the miss stands in the pending list. The SRAMs' power rests on their typical-only view and the 2.5 mW the specification gives, so these figures are estimates in that respect.

The two bump runs were ``signoff run signoff/biela_irc.toml --only power,ir``, about 10 minutes each on 4 threads.
