STATUS busy while a lone matrix drains
======================================

STATUS bit 0 must read 1 for a matrix in flight until its SINR beat is accepted, and the sticky flags, DONE_COUNT and LAST_CYCLES show that matrix from the same edge (Biela-IRC interface, section Registers). In release 1.4 a STATUS read performed in one ``clk`` cycle just before a lone matrix's SINR beat was offered returned 0x00: busy 0, and the pivot flag of that matrix not yet set. Firmware that polls busy until the block is idle and then reads the flags and DONE_COUNT could read them before the last matrix had moved them.

Cause
-----

``irc_weight_out`` drove busy as ``active || wgt_tvalid``. Let C be the cycle in which the SINR beat is written into the row buffer. ``active`` falls at the end of C. The beat then waits in its buffer entry (``entry_full``) while the output register loads it in C+1, and ``wgt_tvalid`` rises only at the end of C+1. In C+1 no term of busy was true, and the loader, the buffer sets and the sequencer were already idle with a lone matrix. The fix adds every buffer entry that holds a beat: ``active || wgt_tvalid || (|entry_full)``. With ``wgt_tready`` low the beat waits in the output register, where ``wgt_tvalid`` already covered it.

Test
----

``tb/biela_irc_busy_tb.sv`` is a top-level bench of its own, written from the interface page. Its first test lets a lone matrix (an identity covariance with DIAG_LOAD 0xC10000, so that its pivot flag is set) drain twice, with ``wgt_tready`` high and with the SINR beat held for 30 to 45 cycles. It places a STATUS read in each ``clk`` cycle from 8 cycles before the SINR beat is written until 3 cycles after it is taken, one read a run with a reset between runs, by giving ``clk_reg`` a new phase. It proves from the register file's access strobe that a read was performed in every cycle of the window. Every read must return 0x01 up to the cycle of acceptance and 0x10 after it, and DONE_COUNT must read 1 after the first idle read. Its second test runs 32 matrices with random gaps on both streams, random back-pressure and long holds, and judges the top's busy in every cycle: busy may fall only with nothing in flight (a whole packet waiting for its partner counts as nothing), and rise only after an input beat.

On release 1.4's RTL it fails, and on the RTL with the fix it passes:

::

    MISS drain ready run 10: STATUS read in cycle 12214 (SINR write +1, SINR beat taken at the end of cycle 12215) returned 0x00000000, expected 0x00000001
    MISS drain held run 10: DONE_COUNT 0 in cycle 29302 after the first idle STATUS read, expected 1
    MISS drain held run 10: STATUS read in cycle 29277 (SINR write +1, SINR beat taken at the end of cycle 29321) returned 0x00000000, expected 0x00000001
    MISS handover: busy fell in cycle 92623 with a matrix in flight
    MISS handover: busy rose in cycle 92624 with no input beat taken in cycle 92623
    FAIL biela_irc_busy_tb: 19 of 1055 checks missed

======================  ==============================================  ==========================
Seed                    Release 1.4's RTL                               With the fix
======================  ==============================================  ==========================
1                       FAIL, 19 of 1,055 checks missed                 PASS, 1,042 checks
2                       FAIL, the read at SINR write +1 gives 0x00      PASS, 1,064 checks
3                       FAIL, the read at SINR write +1 gives 0x00      PASS, 894 checks
======================  ==============================================  ==========================

Every fall that the second test flagged on release 1.4's RTL is the same gap: ``output_busy`` 0 with one entry full and ``wgt_tvalid`` 0, and busy back at 1 in the next cycle. With the fix no fall is flagged at any hand-over between the loader, the buffer sets, the sequencer and the weight output: at seeds 1 to 3 the test judged 19, 15 and 17 falls (7, 4 and 8 after an SINR beat, the others with a packet waiting for its partner) and as many rises, all legal. The locked top-level bench reads STATUS through a mask and never in that cycle, so it passed on both versions.

Metal-only ECO tried first
--------------------------

The ECO stage of release 1.4.1 was run on the rebuilt release 1.4 top with the fix as a second patch after bit 7's. Its change list came out as release 1.4.1's alone:

::

    eco_logic: 14899 points compared on 65536 patterns, 2 differ: reg:u_regs.u_crossing.cross_rdata[7]$_DFFE_PP_, reg:u_regs.u_file.sticky_channel_framing$_DFF_P_ (7.3 s)
    eco_logic: PASS 7 spares used, change list in build/eco/top/logic/changes.json.new (13.0 s)

The stage finds the changed points by simulating both netlists on random register states. The new term changes ``cross_rdata[0]`` only when a STATUS read meets an idle loader, idle buffer sets, an idle sequencer and an inactive weight output with a beat in the buffer, which takes dozens of register bits at 0 and several at 1 together, and no random pattern reached it. The ECO's own sign-off (its equivalence check against the patched netlist) would have failed the layout, but the stage gives no proof of its own. The fix therefore goes into a new layout of the top with bit 7 in the RTL as well (release 1.5), and the ECO stays in the tree as it ran at commit 68b9dbd, outside the build.
