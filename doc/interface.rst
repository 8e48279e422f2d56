.. ===========================================================================
.. interface.rst : Ozona-BPS port and register interface
.. ===========================================================================

==========================
Ozona-BPS port interface
==========================

Ozona-BPS takes beam-domain SRS estimates and in-band configuration packets
on one 128-bit valid/ready stream, and returns beam-pair selections and
configuration read responses on one 64-bit valid/ready stream. This document
gives everything that can be seen at the ports, and is the reference for the
testbench.

1 Ports
=======

Every port is synchronous to the rising edge of ``clk``. The table lists the
ports by interface.

====================  ====  =====  =====  ==============================================
Port                  Dir   Width  Edge   Function
====================  ====  =====  =====  ==============================================
``clk``               in    1      south  core clock, 1.125 GHz; 100 MHz in scan shift
``rst_n``             in    1      west   synchronous reset, active low
``srs_valid``         in    1      west   input beat valid
``srs_ready``         out   1      west   input beat accepted
``srs_data``          in    128    west   input beat
``srs_last``          in    1      west   last beat of a packet
``rsp_valid``         out   1      east   output word valid
``rsp_ready``         in    1      east   output word accepted
``rsp_data``          out   64     east   selection or configuration response
``scan_en``           in    1      west   scan shift enable, held low in operation
``scan_in``           in    8      west   scan chain inputs
``scan_out``          out   8      west   scan chain outputs
====================  ====  =====  =====  ==============================================

A beat is transferred at a rising edge at which both ``srs_valid`` and
``srs_ready`` are high, and a word at an edge at which both ``rsp_valid``
and ``rsp_ready`` are high. ``srs_ready`` and ``rsp_valid`` come straight
from registers, qualified by the registered reset. The block may hold
``srs_ready`` low in any cycle. While it has room, it takes at least one
beat every two cycles, and the beat after a configuration read header at
the third edge after it at the earliest. The data beats of a vector that is
not dropped at its header (section 2.4) have room while the input buffer
has a free slot, and the beat after a configuration read once the read has
its credit (section 4.4). Every other beat has room. Only transferred
beats count, so the host may lower ``srs_valid`` or change ``srs_data`` and
``srs_last`` before a beat is transferred. ``rsp_data`` holds steady while
``rsp_valid`` is high and ``rsp_ready`` is low, and ``rsp_valid`` stays high
until the word is transferred, except at a reset (section 6).

2 Packets
=========

Every packet starts with a header beat, and ``srs_last`` marks its final
beat. A vector packet is a header followed by exactly eight data beats. A
configuration packet is one header beat with ``srs_last`` high.

2.1 Header beat
---------------

The header fields are listed below. Bits not listed are reserved, ignored
by the block, and should be sent as zero. A field that belongs to another
packet type is ignored too, for example ``write_data`` in a read.

==========  ===============  ====================================================
Bits        Field            Meaning
==========  ===============  ====================================================
3:0         ``type``         1 vector, 2 configuration write, 3 configuration read
19:4        ``tag``          user tag (vector), or a tag echoed in a read response
20          ``first``        vector only: first vector of a user
21          ``last``         vector only: last vector of a user
31:24       ``address``      configuration only: register address
63:32       ``write_data``   configuration write only
==========  ===============  ====================================================

Any other ``type`` value is unknown (section 2.4).

2.2 Data beats
--------------

Data beat k (k = 0 to 7) carries beams 4k to 4k+3, each in a 32-bit field
with beam 4k in bits 31:0. Within a field, bits 15:0 are the in-phase part
I and bits 31:16 the quadrature part Q, both 16-bit two's complement.

2.3 Users
---------

A user is a run of vectors with one tag. A vector with ``first`` set opens
the user and a vector with ``last`` set closes it. One vector may carry
both. Every closed user gives exactly one selection. A user is open from
the acceptance of its first vector's last beat to the acceptance of its
last vector's last beat.

2.4 Malformed packets
---------------------

A malformed packet is dropped whole, through the beat that carries
``srs_last``. It adds one to ``ERROR_COUNT``, gives no response and changes
no other state: an open user stays open, and the registers keep their
values. The block keeps accepting beats while it drops them. A packet with
several faults counts once.

=====  =================================================================
Case   Packet
=====  =================================================================
E1     ``type`` is not 1, 2 or 3
E2     vector with fewer than eight data beats (``srs_last`` on the
       header or on data beat 0 to 6)
E3     vector with more than eight data beats (``srs_last`` low on data
       beat 7); the beats after data beat 7 are dropped up to ``srs_last``
E4     configuration packet longer than one beat (``srs_last`` low on
       the header)
E5     vector with ``first`` clear while no user is open
E6     vector with ``first`` clear whose tag differs from the open user's
E7     vector with ``first`` set while a user is open
E8     configuration write to a read-only or unknown address
=====  =================================================================

A vector is checked for E5 to E7 against the user state left by the
packets before it, and only a vector that is not malformed changes that
state. E5 to E7 are judged at the vector's header, so the beats of such a
vector are taken while the input buffer is full. The data beats of a vector
that turns out to be E2 or E3 wait for a free slot like those of a good
vector. A configuration read of an unknown address is not dropped: it
returns a response with the error flag set and a data field of zero, and
also adds one to ``ERROR_COUNT``.

3 Registers
===========

The registers are 32 bits wide. A write sets the bits of the register's
width and ignores the rest, and a read returns the value zero-extended. The
table gives the address, access, width and reset value.

=======  ===================  ======  =====  ===========  ===================================
Addr     Name                 Access  Width  Reset        Content
=======  ===================  ======  =====  ===========  ===================================
0x00     ``ID``               RO      32     0x4250_01LL  identification, LL = number of lanes
0x01     ``SHIFT``            RW      4      0            product shift s, 0 to 15
0x02     ``NOISE``            RW      16     0            noise term n, in accumulator units
0x03     ``VECTOR_COUNT``     RO      32     0            vectors accepted, wraps
0x04     ``USER_COUNT``       RO      32     0            first vectors accepted, wraps
0x05     ``ERROR_COUNT``      RO      32     0            malformed packets, wraps
=======  ===================  ======  =====  ===========  ===================================

Every register acts in stream order. A read returns the value that results
from every packet before it in the stream and from none after it. A vector
counts when its last beat is accepted.

``SHIFT`` and ``NOISE`` are sampled when a user's first vector is accepted,
and that user keeps the sampled values to its selection. A write that
arrives while a user is open applies from the next user whose first vector
is accepted after the write, and never to vectors accepted before it, however
many of them are still waiting inside the block.

4 Response words
================

Every word on ``rsp_data`` starts with a type in bits 3:0 and a tag in bits
19:4. A selection is two words, type 8 then type 9, and they leave in that
order with no other word between them. A read response is one word of type 3.

4.1 Selection, first word
-------------------------

==========  ==========  ================================================
Bits        Field       Meaning
==========  ==========  ================================================
3:0         type        8
19:4        tag         the user's tag
24:20       i           first beam of the best pair
29:25       j           second beam, i < j
33:30       exponent    block exponent e, 0 to 15
34          saturated   1 if any of the user's sums saturated (release
                        1.1, section 5.1); zero in release 1.0
63:35       zero
==========  ==========  ================================================

4.2 Selection, second word
--------------------------

==========  ==========  ================================================
Bits        Field       Meaning
==========  ==========  ================================================
3:0         type        9
19:4        tag         the user's tag
63:20       metric      the best pair's metric m, 35-bit two's complement
                        sign-extended to 44 bits
==========  ==========  ================================================

4.3 Read response
-----------------

==========  ==========  ================================================
Bits        Field       Meaning
==========  ==========  ================================================
3:0         type        3
19:4        tag         the read's tag
27:20       address     the read's register address
28          error       1 for an unknown address
31:29       zero
63:32       data        the register's value, zero for an unknown address
==========  ==========  ================================================

4.4 Order on the results port
-----------------------------

Selections leave in the order in which their users were closed, and read
responses in the order in which their reads arrived. A read response enters
the output queue as soon as the read is executed, and a selection only when
its user's search ends, so a read that arrives after a user's last vector
usually overtakes that user's selection. The order between a selection and
a read response is therefore free, and a host must match them by type and
tag.

The output queue has four entries. A selection takes one entry for both of
its words, and a read response one entry. Searches and reads take an entry
from one credit count when they start, a search winning a tie in the same
cycle, and the entry returns when its last word leaves. A search that has
started therefore never waits for an entry. A read takes its credit at the
second edge after its header is transferred. A read that finds no credit
holds ``srs_ready`` low from just after its header is transferred until a
credit returns, and no later beat is accepted before it.

Input therefore waits on the results port: a read waits for a credit, and
vector beats stop once the input buffer and both contexts are full. The host
must take words on ``rsp_data`` without waiting for ``srs_ready``.

5 Selection arithmetic
======================

For each user, the block forms the 32 x 32 Hermitian covariance of the
user's vectors, searches all 496 pairs (i, j) with i < j, and returns the
pair with the largest metric. Pair index k runs over i < j in row-major
order, so k = 0 is (0, 1), k = 30 is (0, 31), k = 31 is (1, 2) and k = 495
is (30, 31).

5.1 Accumulation
----------------

With x = I + jQ for each beam, each vector adds to power p_i the product
I_i^2 + Q_i^2, and to correlation c_ij (i < j) the real part
I_i I_j + Q_i Q_j and the imaginary part Q_i I_j - I_i Q_j. Each part P is
first scaled by the user's shift s with rounding half up, giving
(P + 2^(s-1)) >> s for s > 0 and P for s = 0, where >> is an arithmetic
shift. It is then added to its 32-bit sum, and the result saturates to
-2^31 and 2^31 - 1. The first vector of a user adds to zero, so each sum
starts at zero for every user, whatever the block held before. Each part is
updated once a vector, in vector order, so saturation is exact and repeats.

From release 1.1, bit 34 of the user's first selection word reports
saturation. It is 1 when at least one of the user's 1,024 sums (32 powers,
and the real and imaginary parts of 496 correlations) was saturated by at
least one addition of at least one of the user's vectors, the first vector
included, and 0 otherwise. An addition saturates when its exact result lies
outside -2^31 to 2^31 - 1. At s = 0 a first vector with I = Q = -32768 on
a beam therefore saturates that power, since its product is 2^31. The bit
is sticky for the user: a sum that saturates and later returns into range
still sets it. Each user starts clean, whatever the user before it in the
same context held. A host that reads the bit set can raise ``SHIFT`` for
that user's next SRS period. A reset drops every user in flight with its
flag, and a malformed packet changes no flag, as it changes no sum. Read
responses, the second selection word, the credits, the latencies and the
rate are those of release 1.0, and ``ID`` is unchanged.

5.2 Normalization
-----------------

The block exponent e is the smallest value in 0 to 15 for which every
power is below 2^(16+e). Each power becomes p' = p >> e, each correlation
part becomes (c >> e) saturated to -2^16 and 2^16 - 1, and the noise term
becomes n' = n >> e.

5.3 Metric and selection
------------------------

The metric of pair (i, j) is m = (n' + p_i')(n' + p_j') - (re'^2 + im'^2),
computed exactly as a 35-bit signed value. The selection is the pair with
the largest m. Ties go to the lowest pair index k.

6 Reset
=======

``rst_n`` is synchronous and active low, and is registered once before it
reaches the logic. When ``rst_n`` is sampled low at an edge E0, the logic
is reset at the next edge E1, and ``srs_ready`` and ``rsp_valid`` are low
from just after E0. A transfer at E0 itself completes normally and is then
discarded by the reset. ``srs_ready`` and ``rsp_valid`` stay low until at
least one full cycle after the first edge at which ``rst_n`` is sampled high
again. With Er the first edge at which ``rst_n`` is sampled high again,
``srs_ready`` is high from just after Er + 1, so the first beat after a
reset can be taken at Er + 2.

The minimum reset is one cycle: ``rst_n`` low at one rising edge. A reset
clears every queue, the user state, the registers and the counters, and
drops every packet, vector and selection in flight. SRAM contents are not
cleared, and need not be. After a reset the block behaves as after power-up
followed by a reset, and the first beat after it is taken as a header.

7 Timing at the ports
=====================

The port-visible search latency is the number of clock cycles from the edge
at which the last beat of a single-vector user is accepted, with the block
idle and ``rsp_ready`` held high, to the first edge at which ``rsp_valid``
is high with that user's first selection word. Its value is 737 cycles at
LANES = 3, 695 at LANES = 4, 671 at LANES = 5 and 654 at LANES = 6 (the
Ozona-BPS specification, section 7.1, gives the breakdown), and it includes the 11-cycle bound from a correlation word's read address to the best-pair
register.

The sustained rate is one vector per 528 cycles, with ``srs_valid`` and
``rsp_ready`` held high.
