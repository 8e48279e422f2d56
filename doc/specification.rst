.. ===========================================================================
.. specification.rst : Ozona-BPS design specification
.. ===========================================================================

=========================
Ozona-BPS specification
=========================

Ozona-BPS is the beam-pair selector for two-layer users in a 64T64R
massive-MIMO radio unit. For each uplink user it accumulates the 32 x 32
Hermitian covariance of the beam-domain SRS estimates, normalizes it to a
block exponent, and searches the 496 beam pairs for the one that maximizes
(n + p_i)(n + p_j) - \|c_ij\|^2, the determinant of the user's 2 x 2 beam
covariance with noise loading. The block is a flat hard macro on ASAP7,
clocked at 1.125 GHz, with five SRAMs and about 50,000 standard cells. One
instance serves one 100 MHz carrier.

Ports, packets, registers, response words and the arithmetic seen at the
ports are given in the Ozona-BPS port interface. This document gives the
design behind them.

1 Function and data flow
========================

Data flows from the west edge to the east edge. The front end parses the
128-bit input stream. It writes each data beat of a vector packet into the
input buffer as two 64-bit words, and executes configuration packets on the
registers of the Ozona-BPS port interface, section 3. When a user's
first-vector header is accepted, the front end captures ``SHIFT`` and
``NOISE``. Each committed vector then pushes its tag, flags, shift and noise
term into a 16-entry side queue beside the input buffer, one entry per
buffered vector. The accumulator takes these values from the queue together
with the vector, so a register write acts in stream order however many
vectors are waiting.

The accumulator has two vector registers, so the next vector is loaded from
the input buffer while the current one is processed. It performs one
complex multiply a cycle, scales each product by the user's shift and adds
it into the user's context with a saturating read-modify-write. There are
two contexts, each a pair of 64x256 SRAMs, so one user accumulates while the
previous one is searched.

When a user's last vector has been written back, its context is closed and
passed to the search. The search reads the four power words, the normalizer
forms the block exponent e, the scaled powers and the scaled noise term, and
the correlation words are then read, one word of four pairs a cycle at four
lanes. Each lane computes one metric a cycle, and a running maximum keeps
the best pair. At the end of the search the selection is pushed to the
egress queue as one entry, and the context is released to the accumulator.

A search starts only when its context is closed, its last write has reached
the SRAM, and the egress has a credit, which the search takes as it starts.
Configuration reads draw on the same credit count (Ozona-BPS port interface,
section 4.4), so a search that has started never waits for the egress.

2 Units
=======

The units are listed below from west to east. The cell counts are planning
estimates at LANES = 4, and add up to 50,000.

=================  ======================  =====================================================================  ============
Unit               Module                  Function                                                               Cells (plan)
=================  ======================  =====================================================================  ============
Top                ``bps``                 reset register, unit instances                                         few
Front end          ``bps_ingress``         packet parsing, registers, input-buffer writes, side-queue push        3,000
Input buffer       ``bps_input_buffer``    one fakeram_256x64 for 16 vectors, 16-entry side queue                 1,000
Accumulator        ``bps_accumulator``     vector registers, complex multiply, shift and round, saturating add    12,000
Context store      ``bps_context_store``   two contexts of two fakeram7_64x256, port steering, read-data regs     3,000
Normalizer         ``bps_normalizer``      block exponent, scaled powers, scaled noise term                       2,000
Search control     ``bps_search``          pair sequencing, 32 power registers, lane feed, running best           6,000
Search lane        ``bps_search_lane``     one metric a cycle, LANES copies                                       5,500 each
Egress             ``bps_egress``          four-entry output queue, credit count, response words                  1,000
Wrappers           ``bps_ram_256x64``,     SRAM and clock-gate cell wrappers                                      in their units
                   ``bps_ram_64x256``,
                   ``bps_clock_gate``
=================  ======================  =====================================================================  ============

3 Sizing parameter
==================

``LANES`` in ``bps_pkg`` sets the number of search lanes. Four lanes are
planned and 3 to 6 are accepted. The first synthesis counted cells at
LANES = 4, and LANES was then set to the value whose count comes nearest
50,000. The ``ID`` register reports the value. For LANES other than 4, a
pair aligner between the read-data registers and the lanes issues LANES
pairs a cycle from up to two words, one from each SRAM of the context.

The counts below come from the flow's synthesis (Yosys and ABC, ASAP7 at the
slow corner, mapped for delay), without buffers and tie cells. Going from
four lanes to three saves 5,347 cells, net of the pair aligner that
LANES = 3 needs.

=====  ==========  =========  ===================
LANES  All cells   Buffers    Cells less buffers
=====  ==========  =========  ===================
4      69,912      5,706      64,206
3      63,809      4,950      58,859
=====  ==========  =========  ===================

LANES = 3 comes nearest 50,000 and is the value built. The search length
for each accepted value is given below.

=====  ================  ====================
LANES  Pairs per cycle   Search cycles
=====  ================  ====================
3      3                 ceil(496/3) = 166
4      4                 ceil(496/4) = 124
5      5                 ceil(496/5) = 100
6      6                 ceil(496/6) = 83
=====  ================  ====================

4 Arithmetic and widths
=======================

The accumulation and the metric are defined in the Ozona-BPS port
interface, section 5. This section derives the widths that keep them exact.
The widths are summarized below.

=============================  ==============================  ===============
Quantity                       Range                           Width
=============================  ==============================  ===============
I, Q                           -2^15 to 2^15 - 1               16, signed
product part, before scaling   -2^31 + 2^15 to 2^31            33, signed
scaled part                    within the same range           33, signed
sum before saturation          -2^32 + 2^15 to 2^32 - 1        34, signed
stored sum                     -2^31 to 2^31 - 1               32, signed
block exponent e               0 to 15                         4, unsigned
scaled power p'                0 to 2^16 - 1                   16, unsigned
scaled correlation part        -2^16 to 2^16 - 1               17, signed
noise term n and n'            0 to 2^16 - 1                   16, unsigned
n' + p'                        0 to 2^17 - 2                   17, unsigned
metric m                       -2^33 to 2^34 - 1               35, signed
=============================  ==============================  ===============

4.1 Accumulation
----------------

A power product I^2 + Q^2 reaches 2 x 2^30 = 2^31 at I = Q = -32768, and so
does the real part I_i I_j + Q_i Q_j of a correlation. The imaginary part
Q_i I_j - I_i Q_j lies between -2^31 + 2^15 and 2^31 - 2^15. The value 2^31
does not fit a 32-bit signed field, so every part travels at 33 bits.
Rounding half up adds 2^(s-1) before the arithmetic shift, which cannot
overflow 33 bits (at most 2^31 + 2^14), and nothing is added at s = 0. The
scaled part is added to the 32-bit stored sum at 34 bits, one bit wider than
the wider operand, so the sum never wraps before it is saturated to -2^31
and 2^31 - 1. The sum's actual range would just fit 33 bits, and the spare
bit keeps the adder free of any reliance on the extreme products. The first vector of a user adds its products to zero, in place
of the stored word, through the same adder, so the SRAM contents before it
are never read.

4.2 Normalization and metric
----------------------------

Every power is the saturated sum of non-negative scaled products, so it lies
between 0 and 2^31 - 1, which is below 2^(16+15). The exponent e therefore
never exceeds 15, and fits 4 bits. The noise register is 16 bits wide, so
n' = n >> e is at most 2^16 - 1 at every exponent and the lane operands stay
exact without saturation.

Rounding half up can carry a correlation part a few units beyond its powers
on either side, so both 17-bit clamps can be reached. A real part of 65,536
at e = 0 with both powers at 65,535 saturates to 65,535, and a real part of
-(2^(16+e) + 1) with both powers at 2^(16+e) - 1 gives -2^16 - 1 after the
shift by e and saturates to -2^16.

The operands n' + p_i' and n' + p_j' are at most 2 x (2^16 - 1) = 131,070,
which needs 17 bits unsigned. Their product is at most 131,070^2 =
17,179,344,900, below 2^34 = 17,179,869,184. With each correlation part at
least -2^16, re'^2 + im'^2 is at most 2^33. The metric therefore lies
between -2^33 and 2^34 - 1, and needs 35 bits signed. The lane forms the
three products and the subtraction in one carry-save tree, with one
carry-propagate adder at its end.

5 Storage sizes and rates
=========================

A vector is eight data beats of 128 bits, which is 1,024 bits or 16 words of
64 bits. The fakeram_256x64 holds 256 / 16 = 16 vectors. Vector slot v
occupies addresses 16v to 16v + 15, and data beat k is written to words
2k (bits 63:0) and 2k + 1 (bits 127:64) of its slot. A vector takes 16
writes and 16 reads of the single port, against the 528 cycles in which the
accumulator processes it.

A context holds 496 correlation entries of 64 bits and 32 powers of 32 bits.
At 256 bits a word, these take 496 / 4 = 124 and 32 / 8 = 4 words, 128 words
in all, which is exactly two 64-word SRAMs.

The accumulator updates one entry a cycle, the 32 powers and the 496
correlations, so a vector takes exactly 32 + 496 = 528 cycles. At
1.125 GHz this is one vector every 469 ns, about 2.13 million vectors per
second. A correlation word carries four updates, so the accumulator spends
four cycles on it. Consecutive words lie in alternate SRAMs, so each context
SRAM sees one read and one write every eight cycles, and the read of the
next word never meets the write of the previous one. The power words carry
eight updates each, so they see one read and one write every 16 cycles.

The search takes ceil(496 / LANES) correlation cycles, 124 at four lanes,
after a prologue that reads the four power words. Even with the prologue
and the pipeline it ends well within the 528 cycles of a single-vector
user, so the search never limits the throughput while the egress drains.

6 Context store layout
======================

Context c consists of two fakeram7_64x256 macros, SRAM 0 and SRAM 1. Word w
(0 to 127) of a context lies in SRAM w % 2 at address w / 2, so two adjacent
words can be read in one cycle. The layout of the words is given below, with
k the pair index of the Ozona-BPS port interface, section 5.

============  ==================  ==========================================================
Words         Content             Entry position
============  ==================  ==========================================================
0 to 123      correlations        entry k in word k / 4, slot r = k % 4, real part in bits
                                  64r+31:64r, imaginary part in bits 64r+63:64r+32
124 to 127    powers              power i = 8q + r in word 124 + q, bits 32r+31:32r
============  ==================  ==========================================================

The power words lie at addresses 62 and 63 of both SRAMs, so the search
prologue reads all four in two cycles. Only the context that the
accumulator owns is connected to its port, and the other context to the
search's port, through one steering multiplexer at the SRAM pins.

7 Search pipeline and latency
=============================

The search pipeline has a fixed depth, because the scheduler's grant timing
counts on it. Cycle 0 is the cycle in which a correlation word's address is
on the SRAM pins. A register holds a value in cycle c when the edge that
starts cycle c loads it. The best-pair register must hold a result that
includes the word by cycle 11, so it is loaded at the edge that starts
cycle 11 at the latest. The planned stages are listed below. Logic may be
moved between stages within the bound, and fewer stages are allowed. The
table gives the stages as built at LANES = 3, by the cycle in which each
stage's registers hold their result.

=========  ===========  ====================================================================
Cycle      Stage        Work
=========  ===========  ====================================================================
0          address      read address at the SRAM pins
1          access       SRAM clock-to-output
2          read data    read-data register at the macro pins
3          align        pair aligner picks LANES entries from two words, shift by e and
                        saturation to 17 bits, pair decode to a row
4          operands     power fetch by one-hot row and column selects, n' + p_i' and
                        n' + p_j', operand copies
5          tree 1       partial products of the three products, five compressor levels
6          tree 2       three compressor levels, carry-propagate add of the low 18 bits
7          final add    carry-propagate add of the high 17 bits, metric register
8          best         lanes and running best compared, best-pair register loaded
9 to 11    spare        margin
=========  ===========  ====================================================================

The best-pair register is loaded at the edge that starts cycle 8, three
cycles inside the bound. Without the pair aligner (LANES = 4) the read-data
register feeds the scalers directly and every later stage is one cycle
earlier. The access stage holds the SRAM clock-to-output of
218 ps, 240 ps with the 10% derate (estimate, typical-only SRAM model),
which leaves about 888 - 27 - 240 = 621 ps for the wire from the macro pins
to the read-data register. The lanes of one cycle hold consecutive pairs,
the lowest lane the lowest pair index, and the running best holds only
earlier pairs. A lane's metric therefore replaces the running best only when
it is strictly larger, and among equal lanes the lowest wins, which gives
the tie rule of the Ozona-BPS port interface, section 5.3. The running best
restarts at each user. The RTL asserts the 11-cycle bound.

7.1 Port-visible latency
------------------------

The port-visible latency L_SEL is defined in the Ozona-BPS port interface,
section 7, for a single-vector user and an idle block. At the built value
LANES = 3 it is 737 cycles, made up of the intervals below. The testbench
run ``test=latency`` checks the total exactly.

===========================================================================  ======
Interval                                                                     Cycles
===========================================================================  ======
last beat accepted to vector committed in the input buffer                   3
vector read from the input buffer into a vector register                     20
multiply-accumulate over the vector                                          528
accumulator pipeline drained, last write-back, context closed                6
context closed to search start and credit claim                              1
power prologue, block exponent and scaled powers                             4
correlation word addresses, first to last (ceil(496/3) - 1)                  165
last correlation address to the best-pair register                           8
best-pair register to the first selection word at ``rsp_valid``              2
total                                                                        737
===========================================================================  ======

At LANES = 4 the pair aligner is left out, the prologue takes 5 cycles, the
addresses 123 and the last stage 7, which gives 695 cycles. At LANES = 5 and
6 the pair aligner stays, the prologue takes 4 cycles and the last stage 8,
as at LANES = 3, and the addresses take 99 and 82 cycles, which gives 671
and 654 cycles. The bound of 11 cycles from a correlation word's address to
the best-pair register holds with 3 cycles to spare at LANES = 3, 5 and 6,
where the pair aligner adds one register stage, and with 4 at LANES = 4.

7.2 Stage balance
-----------------

At sign-off, the worst setup slack of every search-pipeline stage from the
read-data register on must lie within 133 ps (15% of the 888 ps period) of
every other such stage's. A stage with much less logic than the others
breaks this rule as surely as a slow one, so the table above is only a
start. The stages are re-cut from the first placed timing until each
carries a similar depth, for example by merging light work into one stage
or moving the top of the final adder into the compare, and the remaining
spread is closed by sizing and Vt recovery on the faster stages.

The shift by e and the saturation first sat in the operand stage. The
timing after the clock tree in run06 gave the align stage 187 ps of slack
against -16 ps for the best stage, so the scalers were moved ahead of the
aligner's register, where the block exponent is already held.

7.3 Fanout and clones
---------------------

After routing, no search-pipeline register may drive more than 24 loads.
One copy per lane of a broadcast value is not enough, so the RTL holds the
copies below, each with a keep attribute so that synthesis does not merge
them. The table gives the copies that synthesis keeps at LANES = 3, counted
in the synthesized netlist of commit 0d0ae87 (the synthesis step of run 10).

===========================  ===========================================  ===============  =====
Register                     Copies kept                                  Bits a copy      Flops
===========================  ===========================================  ===============  =====
pair select, row             one-hot row select in each lane              31               93
pair select, column          one-hot column select in each lane           32               96
block exponent e             ten in each lane                             4                120
block exponent e, shifters   three for each of the 32 powers              4                384
block exponent e, noise      three for the noise shifter                  4                12
scaled noise n'              one in each lane                             16               48
pair index (row decode)      three in each lane, 11 comparators a copy    9                81
lane operands                three of each of the four in each lane       17               612
valid of the final add       two in each lane                             1                6
===========================  ===========================================  ===============  =====

Each lane registers its own one-hot row and column selects for the power
fetch, so a select bit gates the 16 bits of one power. The 32 power
registers each feed two multiplexers in each lane, eight loads a bit, and
need no copy. Pipeline data registers load every cycle without an enable,
so a valid bit drives only the next valid and the compare. The clone list
gives every copy after routing with its source register, its loads and its
slack.

8 Clocks and modes
==================

There is one clock, ``clk``, with the SDC clock name ``clk`` in both modes,
and no asynchronous domain. The period is 1 / 1.125 GHz = 888.9 ps, rounded
down to 888 ps, so the constraint is slightly tighter than the target. The
timing modes are listed below.

=======  ========  ===========  ================  ================  ==========================
Mode     Period    ``scan_en``  Setup unc.        Hold unc.         Use
=======  ========  ===========  ================  ================  ==========================
func     888 ps    0            27 ps             8 ps              operation at 1.125 GHz
shift    10 ns     1            27 ps             8 ps              scan shift at 100 MHz
=======  ========  ===========  ================  ================  ==========================

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at the
slow and fast corners. Every mode carries 5% derates, early and late, on
cells and nets, and 10% on the SRAM instances, which have only a typical
view.

8.1 Clock tree
--------------

The clock enters at the pin in the middle of the south edge and its trunk
runs up the centre channel between the context SRAMs. At every corner the
largest insertion delay must be at most 350 ps and the skew at most 80 ps,
with the five SRAM clock pins counted among the sinks, because the
neighbours share the root and exchange data with the block unretimed. Every
gated net is given to the tree builder.

The tree is built from ``BUFx12_ASAP7_75t_SL`` buffers on an M5 wire
model, and the clock gates are SLVT cells, because the LVT tree of run06
reached 435 ps of insertion. The tree builder leaves the SRAMs out. After
the tree is built, three changes are made ahead of timing repair.

* A ``BUFx8_ASAP7_75t_L`` root buffer beside the clock pin drives the
  tree, so that the port's driving cell no longer sees the wire up the
  channel. Its size places the latest sink under 335 ps at the slow
  corner while the mean stays inside the agreed window: a ``BUFx4`` there
  gave 346.3 ps with a mean of 294.2 ps (run 12), and a ``BUFx12`` moves
  the mean below the window.
* Each SRAM clock pin is fed from the tree net two levels above the
  nearest register leaf buffer's input, through two ``BUFx12_ASAP7_75t_SL``
  buffers, one beside the tap net's driver and one beside the pin. The
  SRAM is then clocked ahead of the registers that drive its inputs, which
  cuts the hold buffers at those inputs, and its 25 fF pin loads no tree
  net.
* The scan chains are reordered by leaf net (section 10).

8.2 Mean insertion agreed with the neighbours
---------------------------------------------

The port budgets count from the mean clock arrival at the registers, and
the SRS estimator and the uplink scheduler count theirs from their own
means. A difference between the means moves every port budget. The block's
mean insertion delay at the slow corner is therefore planned at 300 ps, and
every port budget carries a tolerance of 25 ps for a neighbour's mean that
differs from this block's. Each -max delay is raised by 25 ps and each -min
delay lowered by 25 ps, at inputs and outputs alike. The Ozona-BPS
integration notes publish the measured mean at each corner, and the
neighbours must match it within 25 ps.

At the slow corner the mean must lie between 275 and 325 ps. Because the
latest sink may not pass 350 ps, it can lie at most 50 ps above a mean of
300 ps, and 25 ps above a mean at the top of the window. The project's
clock insertion and skew script checks, at every corner, the largest
insertion against 350 ps, the skew against 80 ps, and the mean against the
window about the figure agreed for that corner (300 ps at the slow corner,
the published figure at the fast corner).

9 Reset
=======

``rst_n`` is registered once at the west edge (``reset_q`` is loaded with
the inverse of ``rst_n``), and that one register drives the synchronous,
active-high reset of every unit. Control registers (valids, states,
counters and pointers) are reset, and wide data registers are not, because
their valids are. There is no asynchronous reset. ``srs_ready`` and
``rsp_valid`` are registers gated by the inverse of ``reset_q``, so they are
low in every cycle in which the logic behind them is in reset. This gives
the one-cycle lag from the pin that the Ozona-BPS port interface, section 6,
describes.

The minimum reset is one cycle, with ``rst_n`` low at one rising edge.
There is one clock and no synchronizer, and every pipeline stage carries a
valid that the reset clears at one edge, so one cycle of ``reset_q`` clears
every queue, pipeline and handshake. SRAM contents are not cleared,
because the input buffer is written before it is read and a user's sums
start from zero through the first-vector add.

A path from the ``rst_n`` pin straight to ``rsp_valid`` is not used. It
would have to cross the die from the west edge to the east edge in
888 - 27 - 355 - 445 = 61 ps, and in 11 ps once the 25 ps tolerances are
added.

10 Scan
=======

Every flip-flop is an ASAP7 scan flip-flop of the SDFH family, and the
flip-flops form eight chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched in placement order by the project's own scan script, because the
stock scan insertion does not work on this kit. Once the clock tree is
built, each chain keeps its flip-flops and ends, but the flip-flops on one
leaf clock net are stitched next to each other. Shift paths between leaf
nets with different arrival times needed most of the hold buffers of run
09. The SDFH cells have only an
inverting output QN, so the data inverts at every flip-flop of a chain, and
the scan shift simulation predicts each chain's output from its length.

Clock gates are ``ICGx1_ASAP7_75t_SL`` cells behind ``bps_clock_gate``, with
the test enable tied to ``scan_en``, so every gate is open during shift.
Gating is coarse, one gate per lane, per unit register group and per large
register bank, tens of gates in all, because the tree builder balances
gated branches poorly and fine gating costs skew against the 80 ps limit.

11 Floorplan
============

The core is a rectangle of about 1.4:1, wider than tall, at 54% starting
utilization. Utilization counts the macros with the standard cells. The
plan sized the core near 190 x 135 um for an estimate of 50,000 cells. The
outline was set from the first synthesis instead and fixed at RTL freeze,
at 204.01 x 145.53 um (1.40:1), because the block synthesizes to more cells
than the estimate even at LANES = 3, the lowest value allowed.

11.1 Cells by unit
------------------

The table below compares the planning estimate of each unit with the count
that synthesis gives at LANES = 3. Registers and macros are counted by the
unit in their names, and logic by the unit of the registers, macros and
ports it feeds. Logic that feeds several units is listed as shared. The
counts come from scripts/synth_units.py on the synthesized netlist of
commit 0d0ae87 (the synthesis step of run 10).

============================  ================  ===========  ==========
Unit                          Estimate (cells)  Synthesized  Registers
============================  ================  ===========  ==========
front end (ingress)           3,000             1,299        485
input buffer                  1,000             2,242        694
accumulator                   12,000            25,267       2,945
context store                 3,000             3,469        837
normalizer                    2,000             6,916        1,081
search control and best pair  6,000             2,811        1,239
pair aligner                  (in the lanes)    2,841        206
search lanes, 3 of them       16,500            16,807       1,962
egress                        1,000             2,043        528
top and shared                                  753          2
total                         44,500            64,448       9,979
============================  ================  ===========  ==========

The estimate of 50,000 cells is exceeded by 29%. Nearly all of the excess
lies in two units. The accumulator holds both vector registers of the
double buffer (2 x 1,024 bits), the 256-bit write word and the pipeline of
two complex multipliers, and synthesis maps its multipliers for delay with
the adder map left empty, which the 888 ps period needs. The normalizer
shifts all 32 powers at once, each through four stages, and registers the
scaled powers, the shift amounts and ten copies of the block exponent for
each lane (section 7.3). Three lanes are the fewest that the architecture
allows, so the count is taken as it stands and no function is removed.

11.2 Area budget
----------------

The area budget below is derived from the fixed outline and the fakeram
LEF sizes (fakeram7_64x256 33.25 x 46.8 um, fakeram_256x64 16.72 x 42.0 um).

==============================================  ===============
Item                                            Area
==============================================  ===============
core, 204.01 x 145.53 um                        29,690 um^2
four fakeram7_64x256, 4 x 1,556.1 um^2          6,224 um^2
one fakeram_256x64                              702 um^2
macros together (23% of the core)               6,927 um^2
instances at 54% of the core                    16,033 um^2
standard-cell budget (instances less macros)    9,106 um^2
==============================================  ===============

Synthesis gives 8,246 um^2 of standard cells (15,173 um^2 with the macros),
which leaves about 860 um^2 of the budget for the scan flip-flops, which
are larger than the plain ones. The clock tree, the repair buffers and the
hold buffers are added after the starting utilization is measured (section
16).

Every fakeram has its pins on one vertical edge, on M4, and ``rd_out``
occupies the lowest 12.3 um of that edge in R0, with the pins on the west
edge. A macro is therefore never rotated by 90 degrees. The placement of the
macros and the reason for each orientation are given below.

================  =================  ===========================================  ======  ===============================================================
Macro             Instance           Place                                        Orient  Reason
================  =================  ===========================================  ======  ===============================================================
fakeram_256x64    input buffer       north-west corner, flush with both edges     MY      pins face east to the front end, read data at the south end
fakeram7_64x256   context 0, SRAM 0  north edge, west of the centre channel       MY      pins face the channel, read data at the bottom, by the band
fakeram7_64x256   context 0, SRAM 1  north edge, east of the centre channel       R0      pins face the channel, read data at the bottom, by the band
fakeram7_64x256   context 1, SRAM 0  south edge, west of the centre channel       R180    pins face the channel, read data at the top, by the band
fakeram7_64x256   context 1, SRAM 1  south edge, east of the centre channel       MX      pins face the channel, read data at the top, by the band
================  =================  ===========================================  ======  ===============================================================

R180 also puts the input buffer's pins on its east edge and is allowed.
The context SRAMs face a centre channel about 25 um wide, which holds the
read-data registers, the read-modify-write word registers and the
saturating adders next to the pins, so the 256-bit buses stay in the
channel. The two macro rows, 2 x 46.8 = 93.6 um, leave a central band of
41.4 um between them. Only the 64-bit scaled products cross from the
accumulator in the west, and the read data leaves for the lanes in the east
through the central band. With the south row in R0 and MY, its read data
would sit 34.5 um from the band.

The front end and the accumulator are placed in the west third, and the
lanes in the east third, stacked north to south, with the running best and
the egress at the east centre. The west edge carries 149 pins and the east
edge 66. Even if the west pins keep clear of the 42 um of that edge that
the input buffer covers, the remaining 93 um gives them a pitch of about
0.6 um.
Halos and channel widths are set from the congestion map of the first
trial placement.

12 Power grid
=============

The core uses M1 and M2 rails on the cell rows, M5 and M6 straps, and M7
straps as the block's supply pins. No signal or supply of the block goes
above M7, because M8 and M9 carry the top's grid. The M5 and M6 straps
cross the SRAMs and reach their M4 supply pins.

The static IR drop must stay at or below 3% of the supply on each rail,
21 mV at the typical 0.70 V, with each fakeram7_64x256 taken at 5 mW and the
fakeram_256x64 at 3 mW, 23 mW for the macros, and the logic at the activity
of the workload run. The analysis feeds the grid where the top's M8 straps
would cross the block's M7 pins, at the pitch assumed in the Ozona-BPS
integration notes.

13 Timing at the ports
======================

The port budgets follow the neighbours. The SRS estimator abuts the west
edge, so the ports there have 355 ps outside the block, and the uplink
scheduler sits across the die, so the ``rsp_*`` ports have 445 ps. In scan
shift every port has 2.0 ns. The SDC adds the 25 ps tolerance of
section 8.2. Inputs are driven by ``BUFx2_ASAP7_75t_L``. The internal time
is the period less the setup uncertainty and the SDC's -max delay, counted
from the mean clock arrival and before derates.

========================================  =====  =======  ========  ========  ======  =========
Ports                                     Mode   Budget   SDC -max  SDC -min  Load    Internal
========================================  =====  =======  ========  ========  ======  =========
``srs_*``, ``rst_n``, ``scan_*``          func   355 ps   380 ps    -25 ps    2 fF    481 ps
``rsp_*``                                 func   445 ps   470 ps    -25 ps    5 fF    391 ps
every port                                shift  2.0 ns   2.025 ns  -25 ps    2/5 fF  7,948 ps
========================================  =====  =======  ========  ========  ======  =========

``srs_ready`` and ``rsp_valid`` leave registers, and every input reaches a
register or the handshake logic in front of one, so the internal time
covers one clock-to-output or one short path. ``rsp_ready`` has the least,
391 ps, for the egress pop and the next ``rsp_valid``.

14 Vt mix
=========

Synthesis and repair use LVT first, and may use RVT and SLVT. SLVT cells
must be at most 32% of the standard-cell instances of the final netlist,
not counting physical-only cells (taps, fillers and decaps). LVT is not
restricted.

15 Verification
===============

A Python reference model is written before the RTL and is bit-exact with
it. The testbench is self-checking, written from this specification and
the Ozona-BPS port interface, and compares every selection and response word with the model's. It has the
runs below, under 40 s together, and runs at the chosen LANES.

==================  ==========================================================================
Run                 Content
==================  ==========================================================================
test=workload       sustained vectors with both ports open, prints ``FIGURE vector_cycles N``
                    (mean cycles per vector, at most 528), gives the activity for power
test=backpressure   random ``srs_valid`` gaps and ``rsp_ready`` stalls, also between the
                    two words of a selection
test=config         every register, writes mid-user and with the input buffer full, read-back
test=malformed      every case E1 to E8, with an open user across them
test=saturation     s = 0 with full-scale negative beams, saturation over many vectors
test=exponent       exponent 0 and 15, noise term 65,535 at both
test=ties           equal metrics within a word, across lanes and across words
test=lowbits        near-ties that differ only in one of metric bits 1 to 17, with carries
                    through tree 2's low adder
test=latency        737 cycles exactly, from an idle block
test=reset          six one-cycle resets: the first from the start state, then mid-packet,
                    mid-accumulation, mid-search, with a selection waiting and at an edge
                    that moves a beat and a word; the first beat after each release must
                    be taken by the third edge
test=egress         long ``rsp_ready`` stalls with searches and configuration reads competing
                    for the last credit
test=random         random packets, users, stalls and configuration
==================  ==========================================================================

The sign-off command also repeats every run on the synthesized and final
netlists, measures line, branch and toggle coverage, and injects mutants.
The pair aligner for LANES values other than the chosen one is checked by
building the RTL and testbench again with the package value changed. These
builds are outside the sign-off runs.

The project's own scripts cover the targets that the sign-off command does
not measure. They are listed below.

==================================  ==========================================================
Script                              Check
==================================  ==========================================================
scan shift simulation               a pattern through every chain, inversion and length
four-state reset simulation         Icarus, no control output unknown after reset
SLVT share                          at most 32% of the cells, section 14
per-stage slack table               worst setup slack per stage within 133 ps, section 7.2
register fanout and clone list      at most 24 loads, every copy with loads and slack
clock insertion and skew            350 ps, 80 ps and the agreed mean window, section 8.2
floorplan check                     outline, utilization, pin sides, pin shapes inside the
                                    die, clock pin on a track, macro orientation, keep-outs,
                                    chains, routing layers
==================================  ==========================================================

16 Implementation at RTL freeze
===============================

The RTL was frozen at commit 319d6a6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change has been made since: commit 0d0ae87 takes out the flops that always
held a constant, because sign-off's register comparison started them from
states they never hold (run 10). The outline is fixed with the RTL. The
floorplan hook sizes the core from the synthesized area, so the change
narrowed the core by 0.05 um, inside the die area and aspect limits.

The table below gives run 09, which built the frozen RTL, run 12, which
built commit 62362b9 from a clean checkout to GDS, and run 14, the signed-off
``make signoff`` of the release.

=====================================  ================================  ================================  ================================
Item                                   Run 09                            Run 12                            Run 14
=====================================  ================================  ================================  ================================
LANES                                  3                                 3                                 3
synthesized cells                      64,537, of which 9,979 registers  64,448, of which 9,979 registers  64,443, of which 9,979 registers
cells after routing, fill left out     71,876                            68,778                            68,750
die                                    208.07 x 149.80 um, 31,168 um^2   208.01 x 149.80 um, 31,160 um^2   208.01 x 149.80 um, 31,160 um^2
core                                   204.01 x 145.53 um (1.40:1)       203.96 x 145.53 um (1.40:1)       203.96 x 145.53 um (1.40:1)
starting utilization                   54.0%, at global placement        54.2%, at global placement        54.2%, at global placement
utilization after routing              57.2% (sign-off)                  56.5% (sign-off)                  56.5% (sign-off)
macro area                             6,927 um^2                        6,927 um^2                        6,927 um^2
standard-cell area after routing       9,953 um^2                        9,728 um^2                        9,725 um^2
hold buffers                           6,091                             1,004                             991
=====================================  ================================  ================================  ================================

Utilization counts the macros with the standard cells, as in section 11.
The growth from the starting utilization is the clock tree, the repair
buffers and the hold buffers. Runs 12 and 14 need a sixth of run 09's hold
buffers, because the scan chains follow the tree's leaf nets and the SRAMs
are clocked ahead of the registers that feed them (sections 8.1 and 10).

17 Release 1.1: saturation flag
===============================

Release 1.1 adds one field to the first selection word: bit 34,
``saturated``, set when any of the user's 1,024 sums saturated in any
addition (Ozona-BPS port interface, sections 4.1 and 5.1). Everything else
at the ports is that of release 1.0. The change is made as an all-layer
functional ECO on release 1.0's signed-off database. Release 1.0's RTL,
scripts and database stay as they are, and ``make`` still rebuilds them.

17.1 Logic
----------

The accumulator keeps one flag per context, beside the tag and noise term
that it holds per context. An entry in S4 saturates when either adder's
34-bit sum lies outside the 32-bit range, which is the condition that
already selects the clamp value of the saturating adders. The first entry
of a user's first vector (first set, word 0, slot 0) loads its context's
flag with its own condition, and every later entry of the user ORs its
condition into the flag. The flags are clocked by the word register's gated
clock, whose enable is S4's valid, because the datapath clock has no edge
while a user's last entry is alone in S4. They have no reset, because the
first-entry load starts every user clean and a flag is read only after its
user's first vector.

A closed context's flag is presented to the search beside its tag and
noise term, and stays stable until the search releases the context. The
search loads it into queue slot 0 whenever the tag's slot 0 loads, and
into the active register at a search start. The flag has no slot 1: with
two contexts, slot 1 is full only while the accumulator still presents the
context that it holds, so slot 0 can always load from the accumulator. The
first selection word carries the active flag in bit 34. The egress already
stores bit 34 of the first word in each of its four entries, because a read
response carries data bit 2 there, so the egress gains no register.

Two invariants make selects redundant, and each is an RTL assertion that
every bench run checks. ``power_imag_in_range`` states that a power's
imaginary sum never saturates (its product is zero), so the flag does not
mask the imaginary adder on power entries. ``pending_slot_presented``
states that while queue slot 1 is full the accumulator presents the same
context, tag, noise term and a stable flag.

17.2 ECO method
---------------

The patch to the RTL, model, testbench and test cases lives in ``eco/`` and
is applied by ``make eco-source`` to a copy in ``build/eco/source``. The
patched RTL is synthesized with the frozen flow's settings (``make
eco-synth``). That netlist is the reference of the equivalence check, and
none of its cones enters the layout: copying the new registers' fan-in
cones would duplicate both 34-bit saturating adders and their selectors.

The ECO script starts from release 1.0's final database and sign-off
parasitics (``make flag-eco``). The nets that the change joins are found in
the release netlist by ``eco/find_nets.py``. It gives every register random
contents, simulates the gates, and takes the one net driven by a logic gate
that equals, in 4,096 samples, a condition that the RTL defines on the
named registers: the two adders' in-range conditions, which select their
clamp values, the search start and its complement, the load of queue slot 0, and the four egress entries'
selection writes. The script then adds the cells below, places them with
every start cell locked, repairs timing with every start cell kept as it
is, and routes only the nets that a new pin joined.

==============================  =========================  ==============================================
Cells                           Kind                       Function
==============================  =========================  ==============================================
accumulator, 2 registers        SDFHx1                     one flag per context, word register's clock
accumulator, 6 gates            NAND2, 2 AND5, NAND2,      entry saturated (from both in-range nets),
                                NOR2, INV                  first entry of a user, context select
accumulator, 6 gates            2 AND2, 2 NOR2, 2 AO21     next state of each flag: kept unless the
                                                           first entry clears it, set on saturation
accumulator, 2 gates            INV, AO22                  flag of the presented context, inverted
search, 2 registers             SDFHx1                     queue slot 0 and active flag, free clock
search, 3 gates                 INV, 2 AOI22               next state of both search flags
egress, 5 gates                 INV, 4 AO21                entry bit 34: flag on a selection write
==============================  =========================  ==============================================

A register of the release that the new gates read is taken from its own
output or from the output of a non-inverting buffer that the output already
drives, whichever driver has the most setup slack in release 1.0's timing
with its sign-off parasitics. The scan flops drive weakly, and a new pin
with its wire on the output of a register of the first-entry detect slowed
every path through it by up to 22 ps (run 17 record); the buffers behind
those registers drive only paths with hundreds of picoseconds to spare.

The plan is therefore 4 registers and 22 gates, 26 cells. Each new
register is a scan flop that takes the clock net and scan enable of the
nearest register of its group (the word register for the accumulator's
flags, queue slot 0's tag and the active tag for the search's) and enters
that register's scan chain just ahead of it. Timing repair may size the
new cells and add buffers on any net, and resizes, moves or removes no
start cell; the script stops if one changed.

17.3 Targets
------------

Release 1.1 has its own sign-off configuration, which includes the same
locked limits, takes the patched RTL and its synthesis, and carries a
frozen table against release 1.0's database: ports, pins, pin order,
outline, the placement of every start cell, and the clock tree, with the
four new registers as its only listed sinks. Its own goals are below.
Every target of the block (sections 7 to 14) holds as for release 1.0.

==============================  =============  ===================================================
Goal                            Bound          Derivation
==============================  =============  ===================================================
cells added                     at most 52     twice the 26 planned cells, hold and repair
                                               buffers counted
start cells moved               0              the release's placement is kept
start cells removed             0              no gate of the release is swept
==============================  =============  ===================================================

Run 18, one ``make signoff`` from a clean clone, built release 1.1: 26
cells added, none of release 1.0's moved, removed or resized, and every
target of the block met, with the worst setup slack at +17.2 ps on release
1.0's own worst paths. The word register's paths through the real adder's
in-range net, which the flag also loads, keep about 23 ps (run 17 record).
Run 16's database, before the register taps of section 17.2, read +1.5 ps
there.

17.4 Verification
-----------------

The patched model sets the flag of a user when any addition into any of
its sums saturates, and the patched bench compares every response word,
bit 34 of each type-8 word included, with the model's. The bench keeps
release 1.0's twelve runs, and the directed cases are new segments of
them: saturation only in power 31 of a lone single-vector user at s = 0
(``test=latency``), only in a power, a real part or an imaginary part, only
at the first or the last vector, and a sum that saturates and returns into
range (``test=saturation``), saturated and clean users in both orders and
both contexts with both queue slots full, and a read of ``SHIFT`` = 4
queued beside them (``test=egress``), and a reset between a saturated
user's close and its selection (``test=reset``). Sign-off runs every run on
the RTL and, through gate simulation, on the patched synthesis and the ECO
netlist. CI runs the patched model's self-checks and sign-off's bench,
coverage and mutants on the patched copy.

18 Release 2.0: the 1.2 GHz grade
=================================

Release 2.0 is a second implementation of release 1.1 at 1.2 GHz, for the
SoC's faster bin, in which the block and its two neighbours run from one
root at 833 ps (1.2 GHz rounded down to the picosecond). Every response
word, the 737-cycle port-visible latency, the 8-cycle search latency, the
528-cycle rate and every reset behaviour are release 1.1's. The grade is
built from RTL through its own synthesis, floorplan, placement, clock tree,
routing and closure, and drops into release 1.1's place on the die.
Releases 1.0 and 1.1 stay as they are, and ``make`` still rebuilds both.

18.1 What is fixed
------------------

The table gives the grade's figures beside release 1.1's. A target that
the table does not name is release 1.1's, as sections 7 to 14 give it.

========================  =============================  =================================
Item                      Release 1.1                    Release 2.0
========================  =============================  =================================
functional clock          888 ps                         833 ps
scan shift                10 ns                          10 ns
uncertainty, derates      27 / 8 ps, 5%, 10% on SRAMs    same
port budgets              355 ps west, 445 ps east,      same, in ps, so 426 ps and 336 ps
                          plus 25 ps, from the mean      remain inside
                          clock arrival
insertion, skew           350 ps, 80 ps; means 300 +-    same
                          25 ps slow, 180 +- 25 ps fast
stage balance             133 ps                         124 ps
static IR drop            3% per rail                    sign-off's figure at most 2.5%
SRAM power for IR         5.0 / 3.0 mW                   5.34 / 3.2 mW
outline, pins             208.012 x 149.80 um            the same outline, pins, pin order
                                                         and supply pins
========================  =============================  =================================

18.2 RTL
--------

The grade's RTL is release 1.1's with three patches, applied in this order
by ``make grade-source``. Each keeps every cycle at the ports and adds no
stage. Each was reviewed once (Ozona-BPS design review, section 3).

=============================  ============================================================
Patch                          Change
=============================  ============================================================
``grade/rtl.patch``            the egress takes its own copy of the reset register,
                               ``egress_reset_q``, loaded from ``rst_n`` like
                               ``reset_q``, so that ``rsp_valid`` does not wait on a wire
                               from the west edge
``grade/accumulator.patch``    S4's lane selects are decoded in S3 into one-hot pick and
                               hit registers on the datapath clock, so that the
                               saturating add starts from registers rather than from the
                               slot bits' buffer tree
``grade/ingress.patch``        each status counter keeps a registered flag per low byte,
                               set while that byte is all ones, and an increment ripples
                               through one byte at most
=============================  ============================================================

Both reset registers carry keep, and ``make grade-reset-copy`` fails unless
the synthesized netlist holds both. The invariants of the second and third
patches are the RTL assertions ``lane_selects_match`` and
``counter_flags_match``, which every bench run checks.

``make grade-proof`` proves each changed module against release 1.1's by
k-induction (SymbiYosys), cycle by cycle from a reset in the first cycle,
with every input free, ``scan_en`` included. The front end's nine outputs
and its 25 shared registers are equal in every cycle. The accumulator's
outputs are equal in every cycle, with one exception that the proof
states: its new select registers have no reset, so a write of the word
register or a flag before the first datapath clock edge (in the reset
cycle, or with ``scan_en`` high) takes undefined values in both releases.
The proof therefore compares the word register's lanes and the flags
once both copies have written the same value, and does not show that the
context store never stores such a word. In the functional mode, after a
reset, the word register and the flags are written only on an entry that
loaded the selects.

18.3 Threshold voltage plan
---------------------------

Synthesis maps at 833 ps with LVT, RVT and SLVT, and chooses RVT for most
cells. After the floorplan, ``grade/vt_plan.tcl`` makes every RVT cell LVT,
returns the first tree stage's registers and their fan-in cones to RVT,
and makes the register groups below SLVT with their fan-in cones. The plan
stops the flow if SLVT exceeds 28% of the cells, which leaves 4% of the 32%
for repair.

=============================  ========================================================
Groups                         Reason
=============================  ========================================================
SLVT: accumulator word         the saturating add, its clamp and the saturation flags
register and flags
SLVT: front end counters       the three 32-bit status counters' increments
SLVT: lane operands, tree 2,   the normalize, tree 2 and final-add stages and the
final add, best pair           running-best compare
SLVT: egress credits, count    the ``rsp_ready`` port paths
RVT: tree 1                    160 ps faster than the worst stage with LVT, against the
                               124 ps balance window
=============================  ========================================================

18.4 Floorplan and power grid
-----------------------------

The core size is release 1.0's (``BPS_CORE_SIZE``), and every signal pin
takes the layer, position and size of release 1.1's
(``grade/pin_table.tcl``, written by ``scripts/pin_table.py`` from release
1.1's database). The SRAMs take release 1.1's positions and orientations.

The SRAM grid's halo is 1.5 um above and below each SRAM, in place of
2 um, so that the band's M5 straps reach the outermost rails at the north
and south SRAM halos, which were fed only from straps 43 um apart.

18.5 Results
------------

Run 20 built the grade in a development build folder, and its sign-off
configuration gave SIGNOFF PASS on that database with every own check
passing. The worst setup slack is +6.2 ps at the slow corner, on the
vector register's operand select in the accumulator, and the worst hold
slack +2.7 ps at the fast corner. The search stages lie within 88.6 ps of
each other, SLVT is 20.8% of the cells, the static drop is 0.65% on each
rail, and the workload draws 56.9 mW. The tree's insertion is 325.3 ps
with 70.8 ps of skew at the slow corner and 227.6 ps with 61.7 ps at the
fast corner, with means of 281.8 ps and 186.7 ps. The hand-off LEF is
identical to release 1.1's.
