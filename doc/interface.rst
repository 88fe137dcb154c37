Biela-IRC interface
===================

Biela-IRC takes a covariance matrix and a channel matrix on two AXI4-Stream inputs, and returns the rejection weights and the per-layer SINR on one AXI4-Stream output. A register port on its own clock sets the diagonal loading and reports status. This page gives what is seen at the ports and registers, fully enough to verify the block from.

Ports
-----

======================  =====  =====  ===========  ==================================================
Port                    Dir    Width  Clock        Function
======================  =====  =====  ===========  ==================================================
``clk``                 in     1      ---          Compute clock, 850 MHz (1.176 ns)
``clk_reg``             in     1      ---          Register-port clock, 200 MHz at most, 110 MHz at least, asynchronous to ``clk``
``rst_n``               in     1      async        Compute-domain reset, active low
``rst_reg_n``           in     1      async        Register-domain reset, active low
``cov_tvalid``          in     1      ``clk``      Covariance stream
``cov_tready``          out    1      ``clk``
``cov_tdata``           in     192    ``clk``
``cov_tlast``           in     1      ``clk``
``chan_tvalid``         in     1      ``clk``      Channel stream
``chan_tready``         out    1      ``clk``
``chan_tdata``          in     192    ``clk``
``chan_tlast``          in     1      ``clk``
``wgt_tvalid``          out    1      ``clk``      Weights stream
``wgt_tready``          in     1      ``clk``
``wgt_tdata``           out    192    ``clk``
``wgt_tlast``           out    1      ``clk``
``reg_req``             in     1      ``clk_reg``  Register request (four-phase)
``reg_ack``             out    1      ``clk_reg``  Register acknowledge
``reg_write``           in     1      ``clk_reg``  1 for a write
``reg_addr``            in     8      ``clk_reg``  Word address
``reg_wdata``           in     32     ``clk_reg``  Write data
``reg_rdata``           out    32     ``clk_reg``  Read data, valid while ``reg_ack`` is high
``scan_en``             in     1      ---          Scan shift enable, 0 in functional operation
``scan_in``             in     17     ---          Scan chain inputs
``scan_out``            out    17     ---          Scan chain outputs
======================  =====  =====  ===========  ==================================================

All stream transfers happen on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high (AXI4-Stream rules: a source never waits for ``tready`` before raising ``tvalid``, and holds its beat until it is taken).

Number format
-------------

Each real and imaginary part is FP24: bit 23 sign, bits 22:15 exponent (bias 127), bits 14:0 fraction. An exponent field of 0 is zero whatever the other bits hold. Exponents 1 to 255 are normal numbers, so there is no infinity or NaN. Results never carry a negative zero or a nonzero fraction with exponent 0: every zero result is ``0x000000``. The largest magnitude is exponent 255, fraction all ones (``0x7FFFFF`` and ``0xFFFFFF``).

A complex value occupies 48 bits, real part in bits 47:24 and imaginary part in bits 23:0. A 192-bit beat holds four complex values; element e (0 to 3) occupies bits 48e+47 to 48e.

Streams
-------

============  ======  ==============================================================================
Stream        Beats   Beat b
============  ======  ==============================================================================
``cov_``      64      Row b/4 of the covariance A, columns 4(b mod 4) to 4(b mod 4)+3, element e is column 4(b mod 4)+e. ``tlast`` on beat 63.
``chan_``     16      Row b of the channel matrix H, element c is layer c (column c). ``tlast`` on beat 15.
``wgt_``      17      Beats 0 to 15: row b of W, element c is layer c. Beat 16 (with ``tlast``): the SINR beat.
============  ======  ==============================================================================

SINR beat: element c (c = 0 to 3) carries SINR_c as its real part (bits 48c+47 to 48c+24). The imaginary parts of elements 1 to 3 are zero. The imaginary part of element 0 carries the flags of that matrix:

===  =======================================================================
Bit  Flag
===  =======================================================================
0    Pivot: some step's pivot had a real part that was zero or negative
1    Saturation: some result of this matrix saturated
2    Covariance framing: its packet ended early or late
3    Channel framing: its packet ended early or late
===  =======================================================================

Bits 23:4 of that field are zero.

Packets pair in order: the n-th covariance packet after reset goes with the n-th channel packet. A packet always consumes one matrix. A ``tlast`` before the last beat ends the packet there and the missing beats are taken as zero. A packet whose last beat has no ``tlast`` ends at that beat, and every beat up to and including the next one with ``tlast`` is accepted and dropped. Both cases set the framing flag of that matrix and the sticky STATUS bit. The block does not realign the streams after a framing error. A missing or extra ``tlast`` leaves every later pair shifted, with no further flag, so firmware that sees STATUS bit 6 resets the block and both sources together.

The weights of matrix n leave in order, one packet per matrix, and never before its covariance and channel packets have been taken whole. ``wgt_tready`` may be held low for any time. No beat is lost or repeated, and the block stalls its inputs as needed. Throughput is stated with ``wgt_tready`` held high: one matrix every 448 cycles or fewer in sustained operation.

Registers
---------

The register port is a four-phase handshake on ``clk_reg``. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block performs the access in the ``clk`` domain and raises ``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is high (zero after a write). The master drops ``reg_req`` and the block then drops ``reg_ack``. The master must hold its inputs steady from raising ``reg_req`` until it sees ``reg_ack`` high, and may raise the next request only after ``reg_ack`` has fallen.

=======  ==============  ======  ==========  ============================================================
Address  Name            Access  Reset       Contents
=======  ==============  ======  ==========  ============================================================
0x00     ID              RO      0x49524301  Identification
0x01     CTRL            RW      0x00000000  Bit 0 enable: while 0, no new covariance packet is accepted. Channel packets are accepted whatever the enable, while a buffer set is free for them
0x02     DIAG_LOAD       RW      0x00000000  Bits 23:0 FP24 diagonal loading
0x03     STATUS          RO/W1C  0x00000000  See below
0x04     DONE_COUNT      RO      0x00000000  Inversions completed (SINR beat accepted), wraps at 2^32
0x05     LAST_CYCLES     RO      0x00000000  ``clk`` cycles from the previous SINR beat accepted (or from the first ``clk`` edge after the domain leaves reset) to the last SINR beat accepted
other    ---             RO      0           Reads give 0, writes are ignored and acknowledged
=======  ==============  ======  ==========  ============================================================

Bits that the tables do not name read 0, and writes to them are ignored.

STATUS:

====  ======  ==========================================================
Bit   Access  Meaning
====  ======  ==========================================================
0     RO      busy: a packet is part way in (the dropping of extra beats after a late ``tlast`` included), or a matrix is anywhere between the buffer and the acceptance of its SINR beat. A read that shows busy 0 after a matrix therefore also shows its flags and DONE_COUNT
2:1   RO      buffer sets holding a matrix (0 to 2). A set counts from the cycle after both its packets are written whole (an early-ended packet after its zero fill) until its channel rows have been read for the SINR, a few cycles before the SINR beat. A packet that waits whole for its partner counts in neither bit 0 nor bits 2:1.
4     W1C     pivot, sticky
5     W1C     saturation, sticky
6     W1C     framing, sticky (either stream)
7     W1C     channel framing, sticky (from release 1.5; reads 0 in release 1.4)
====  ======  ==========================================================

DIAG_LOAD is copied when a covariance packet's first beat is accepted, and that copy is added to every diagonal element of that matrix. A write to DIAG_LOAD therefore takes effect from the next packet whose first beat is accepted at least one cycle after the write reaches the ``clk`` domain. Clearing CTRL.enable during a packet lets that packet finish. A sticky bit that is set in the same cycle as a write of 1 clears it stays set.

Each sticky bit is set when a matrix's SINR beat is accepted and that matrix carries the flag. Bit 6 is set by bit 2 or bit 3 of the SINR beat's flags, and bit 7 by bit 3 alone, so a misframed channel packet sets both and a misframed covariance packet sets bit 6 only. With bit 7 the register port can tell which stream misframed, which the SINR beat's flags tell only the equalizer. For example, a channel packet whose ``tlast`` comes on beat 8 makes STATUS read 0xC0 after that matrix's SINR beat (pivot and saturation aside). Writing 0x80 then leaves 0x40, and writing 0x40 clears the rest. ``rst_n`` clears bit 7 with the other sticky bits.

Shared resources
----------------

A covariance beat and a channel beat that would start writing the same SRAM in the same cycle are ordered with the channel beat first, and the covariance beat starts after the channel beat's three words. A beat that has started is never interrupted. At most two channel packets can go ahead of a covariance beat in this way, so a covariance beat waits at most about 24 cycles. That bound covers contention alone. A covariance beat also waits while the missing beats of an early-ended packet are written as zero, three cycles each, and while no buffer set is free. The order shows at the ports only in the timing of ``cov_tready`` and ``chan_tready``, and never in the results.

A DIAG_LOAD write that meets a covariance packet applies as stated under Registers. A register request that meets a reset of either domain is served as stated under Resets.

Resets
------

Each reset is asynchronous at its pin and synchronized in its own domain by two flops. A domain enters reset in the second ``clk`` (or ``clk_reg``) rising edge after its reset pin falls, and leaves it on the second rising edge after the pin rises.

``rst_n`` resets the whole ``clk`` domain: the stream interfaces, the covariance buffer's state, the array, the weights output and the register file (CTRL, DIAG_LOAD, STATUS and the counters). From the cycle it enters reset ``cov_tready``, ``chan_tready`` and ``wgt_tvalid`` are low. A register request pending across the crossing is not served until ``rst_n`` has ended, and is then served once. The minimum length of ``rst_n`` is 16 ``clk`` cycles with ``clk_reg`` at 110 MHz or faster.

The handshake outputs fall just after the edge at which the domain enters reset, so a beat can still be transferred on that edge. None can be transferred from the next edge up to and including the edge at which the domain leaves reset. The block drops every beat it took before it entered reset, whole packets included, and sends no weights for them. After ``rst_n`` ends, the first covariance packet and the first channel packet transferred after the domain leaves reset form the first pair, and later packets pair in order from there.

The sources and the equalizer are reset together with the block, and the equalizer discards any part of a weight packet that it has taken. The block cannot tell which matrix a packet belongs to, so both sources must start again from the same matrix. For example, if the last beat of covariance packet 1 is taken on the entering edge while channel packet 2 waits, and both sources then start again at matrix 3, the covariance source must not count packet 1 as sent and go on with packet 2. If it did, the first pair would be the covariance of matrix 2 with the channel of matrix 3.

``rst_reg_n`` resets the ``clk_reg`` front end alone. ``reg_ack`` is low from the cycle it enters reset. A request in flight is abandoned on the ``clk_reg`` side. If the ``clk`` side has performed it, the write has taken effect. The ``clk`` side completes its half of the handshake, and the front end starts no new request until that is seen. The master must drop ``reg_req`` during ``rst_reg_n``. The minimum length of ``rst_reg_n`` is 4 ``clk_reg`` cycles.

Scan
----

Every flop is a scan flop. In shift mode (``scan_en`` high, every clock at 100 MHz) chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15 hold the ``clk`` domain and chain 16 the ``clk_reg`` domain. The flops of ASAP7 invert their scan data, so a chain passes a pattern inverted or not according to its length, and the scan shift test states which. ``scan_en`` also forces every clock gate open.
