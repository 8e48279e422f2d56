.. ===========================================================================
.. integration.rst : Ozona-BPS notes for chip integration
.. ===========================================================================

===============================
Ozona-BPS integration notes
===============================

Ozona-BPS is delivered as a flat hard macro on ASAP7, with its logic, five
SRAMs, clock tree and power grid inside, routed on M1 to M7. The SoC places
two instances, one per 100 MHz carrier. The SRS estimator abuts the west
edge, and the uplink scheduler sits across the die from the east edge. Both
share the clock root with the block and exchange data with it unretimed.
The ports and their behaviour are given in the Ozona-BPS port interface,
and the design in the Ozona-BPS specification. The block's outline is
208.012 x 149.800 um, with its origin at the south-west corner.

1 Views
=======

``make handoff`` builds the views below from the routed database into
``build/handoff`` and then checks them. By default they come from the ECO
stage's database, and ``HANDOFF_RESULTS=folder`` takes the database and GDS
of another run. The figures quoted in these notes come from the views of
run 14, the ``make signoff`` of release 1.0, whose database passes
sign-off. These are the views of the release. Every figure that
sign-off measures is given in the table of targets and results in the
README.

==========  ==================  =============================================  ================
View        File                Content                                        Corners, modes
==========  ==================  =============================================  ================
GDS         ``bps.gds``         layout of the block, from the flow             one
LEF         ``bps.lef``         outline, pins, obstructions on M1 to M7        one
netlist     ``bps.v``           final gate-level Verilog, scan chains          one
                                stitched, no supplies or physical-only cells
netlist     ``bps_lvs.v``       the same with supply pins and every cell,      one
                                fill, taps and decaps included, for LVS
SPEF        ``bps_slow.spef``,  extracted parasitics, one extraction for       slow, fast
            ``bps_fast.spef``   each corner with the same rules
SDC         ``bps_func.sdc``,   constraints as read in each mode with the      func, shift
            ``bps_shift.sdc``   tree built, every figure resolved
Liberty     ``bps_slow.lib``,   timing model of the ports, functional mode,    slow, fast
            ``bps_fast.lib``    with the latest delays, and a second library
                                for min paths with each clocked output's
                                earliest delay, ``bps_slow_early.lib`` and
                                ``bps_fast_early.lib``
==========  ==================  =============================================  ================

1.1 Checks
----------

The checks of ``make handoff`` are listed below. Each of them fails on a
view that breaks its rule, and also when it can't run.

================  ==========================================================================
View              Check
================  ==========================================================================
LEF               every pin shape inside the outline and every signal pin on its edge,
                  supply pins on M7 only, M1 to M7 obstructed except two tracks around
                  each pin, no obstruction over a pin, nothing on any other layer
netlists          no physical-only cell and no supply in ``bps.v``, and ``bps_lvs.v``
                  the same cells with them added
SDC               no variable, expression or sourced file; read back into OpenSTA on
                  the routed database with both corners loaded, ``read_sdc`` gives no
                  message, and ``check_setup`` and the worst setup and hold slack at
                  each corner equal those with the project's constraints
Liberty           the figures of the paths in section 1.3 within 2 ps of the block's
                  own timing under the model's conditions
================  ==========================================================================

Read back on run 14's database, the functional SDC gives a worst setup
slack of 17.2 ps and a worst hold slack of 26.4 ps at the slow corner, and
178.6 ps and 4.2 ps at the fast corner, the same as with the project's
constraints. Sign-off measured the same figures, except 178.8 ps for the
setup slack at the fast corner.

1.2 Limits of the views
-----------------------

The views have the limits below.

==========  ==========================================================================
View        Limit
==========  ==========================================================================
GDS         It is the merged layout of the ECO stage. Every shape lies inside
            the outline, the clock pin's M5 shape included.
LEF         The pins keep only their shapes inside the outline, and M1 to M7 are
            obstructed over the whole outline, except a clearance of two tracks
            (96 nm on M4 and M5, 128 nm on M7) around every pin shape. The top
            reaches the signal pins across the edge of the outline.
SPEF        The ASAP7 platform has one extraction rule set, so the slow and fast
            files are two extractions with the same rules and hold the same
            parasitics, which are those that sign-off extracts. Each file's
            header says so.
SDC         The port budgets refer to the clock pin of one register, the one
            nearest the mean clock arrival at both corners together
            (``-reference_pin``), so the SDC applies to the block's netlist and
            not to the timing model. In shift, OpenSTA passes no clock through a
            clock gate whose test enable is held at 1, so it reports the
            registers behind the gates as unconstrained (14,945 endpoints in
            run 14). Sign-off times them.
Liberty     The models cover the functional mode only (``scan_en`` held at 0),
            so the scan ports have no shift timing. They carry no derates and no
            driving cell, and their setup and hold values are scalars, with no
            dependence on the input slew. A clocked output's earliest delay
            is in the second library of its corner (``bps_slow_early.lib``,
            ``bps_fast_early.lib``), which the top reads for min paths
            (section 1.3). The supplies are plain pins without timing. The
            area is the outline's.
netlists    ``bps.v`` has no supply pins and no taps, fillers or decaps.
            ``bps_lvs.v`` has both, and serves LVS only.
==========  ==========================================================================

1.3 Timing model against the block
----------------------------------

Each Liberty view is written in a session that loads one corner, from the
functional SDC without its ``set_driving_cell`` lines, because the model
writer counts a port's driving cell into every arc from that port, and
without its derates, which the writer sets aside anyway. The writer gives
each clocked output one arc, with its latest delay. Each corner therefore
has a second library of the same cell, ``bps_slow_early.lib`` or
``bps_fast_early.lib``. It differs from the first only in its name, its
comment and the delay tables of the clocked outputs, which hold their
earliest delays. The top reads the first library for max paths and the
second for min paths, as in this example for the slow corner::

   read_liberty -corner slow -max bps_slow.lib
   read_liberty -corner slow -min bps_slow_early.lib

One file cannot carry both delays for OpenSTA. Of two timing groups
between the same pins it uses only the first, and the installed version
(OpenROAD 26Q2) does not read the ``retaining_rise`` and ``retaining_fall``
tables. A top that reads only the first library times its min paths from
the block's outputs with their latest delays, so its hold checks at the
receivers are optimistic, for ``rsp_valid`` by 116 ps at the slow corner
and 72 ps at the fast corner.

Each earliest table is the latest table of the same output moved down so
that, at the port's load in the SDC, it gives the block's earliest arrival
at the port. That arrival is timed on the routed database with its
extracted parasitics and without derates. The table therefore keeps the
writer's dependence on the load and is exact at the load of the SDC.

The table compares four figures of one input and one output path, with a
port delay of 0 against ``clk``. They come from the views that ``make
handoff`` writes from run 18's release 1.1 database. The setup and hold
figures are the time before and after the clock edge at the ``clk`` pin at
which ``srs_valid`` must be stable, and the output figures are the delay
from that edge to ``rsp_valid`` with its 5 fF load. Times are in ps. Model
is the two Liberty views of the corner in a timing run of their own. Block,
bare is the routed block with the model's conditions, without the driving
cells and the derates. Block, signed is the block with the shipped SDC, as
sign-off times it. Difference is the model's figure less the signed
block's.

======  ==================================  ========  ==============  ==============  ===========
Corner  Figure                                 Model     Block, bare   Block, signed   Difference
======  ==================================  ========  ==============  ==============  ===========
slow    ``srs_valid`` setup                     -3.5            -3.5            23.9        -27.4
slow    ``srs_valid`` hold                     103.3           103.3           129.8        -26.5
slow    ``clk`` to ``rsp_valid``, latest       600.8           602.0           638.3        -37.5
slow    ``clk`` to ``rsp_valid``, earliest     484.5           484.5           465.1         19.4
fast    ``srs_valid`` setup                    -54.6           -54.6           -38.6        -16.0
fast    ``srs_valid`` hold                     108.8           108.8           124.3        -15.5
fast    ``clk`` to ``rsp_valid``, latest       383.4           384.4           406.8        -23.4
fast    ``clk`` to ``rsp_valid``, earliest     298.6           298.6           286.1         12.5
======  ==================================  ========  ==============  ==============  ===========

The model equals the bare block within 1.2 ps in every figure, and its
earliest output delays equal the bare block's. Against the signed block
the model is optimistic in every figure. Its setup and hold times at
``srs_valid`` are 27.4 ps and 26.5 ps smaller at the slow corner and
16.0 ps and 15.5 ps smaller at the fast corner. Its latest output delay is
37.5 ps and 23.4 ps earlier, and its earliest output delay is 19.4 ps and
12.5 ps later. These differences are those of the 5% derates and of the
``BUFx2_ASAP7_75t_L`` drivers on ``clk`` and ``srs_valid``, which the model
leaves out and the top applies with its own constraints.

1.4 Release 1.1 views
---------------------

Release 1.1 is an ECO on release 1.0's database, and its views are built
by the same ``make handoff`` from its database (``HANDOFF_RESULTS`` set to
the variant ``flag``). Run 18 wrote them and every check above passed.
The table gives which views changed against release 1.0's, compared file
by file.

==========  ===========  ====================================================================
View        Changed      Reason
==========  ===========  ====================================================================
LEF         no           the file is identical: outline, pins, pin order and obstructions
                         are release 1.0's
GDS         yes          26 cells added and 118 nets rerouted by the ECO
netlists    yes          4 registers and 22 gates added (68,781 cells in ``bps.v``), four
                         egress register inputs and four scan-chain links reconnected
SPEF        yes          the added and rerouted nets, among them three clock leaf nets
SDC         figures no   every delay and limit is release 1.0's; the reference pin of the
                         port budgets names another register, since the mean arrival that
                         picks it moved by 0.2 ps
Liberty     yes          table entries move by up to 5.1 ps at the slow corner and 2.1 ps
                         at the fast one with the rerouted nets; the model check within
                         2 ps passes
==========  ===========  ====================================================================

Read back on release 1.1's database, the functional SDC gives a worst
setup slack of 17.2 ps and a worst hold slack of 26.4 ps at the slow corner,
and 178.8 ps and 4.2 ps at the fast corner, as with the project's
constraints. The timing model's figures in section 1.3 hold for release
1.1 within 0.2 ps. The pins and port timing of section 2 and the power
grid of section 3 are unchanged.

2 Pins and port timing
======================

The signal pins sit on the west and east edges on M4, and the clock pin on
the south edge on M5. Every pin lies inside the outline and reaches its
edge. The ports are listed below with their budget outside the block in
each mode and their span along the edge, from the lowest pin's south edge
to the highest pin's north edge in run 14's LEF, which is the reference.

================  ===  =====  =====  =====  ===================  ========  ========
Port              Dir  Width  Edge   Layer  Span (um)            func      shift
================  ===  =====  =====  =====  ===================  ========  ========
``clk``           in   1      south  M5     x 104.016 - 104.040  clock     clock
``rst_n``         in   1      west   M4     y 104.544 - 104.568  355 ps    2.0 ns
``srs_valid``     in   1      west   M4     y 103.680 - 103.704  355 ps    2.0 ns
``srs_ready``     out  1      west   M4     y 104.448 - 104.472  355 ps    2.0 ns
``srs_data``      in   128    west   M4     y 104.928 - 143.544  355 ps    2.0 ns
``srs_last``      in   1      west   M4     y 104.832 - 104.856  355 ps    2.0 ns
``scan_en``       in   1      west   M4     y 143.136 - 143.160  355 ps    2.0 ns
``scan_in``       in   8      west   M4     y 148.320 - 149.016  355 ps    2.0 ns
``scan_out``      out  8      west   M4     y 7.776 - 17.112     355 ps    2.0 ns
``rsp_valid``     out  1      east   M4     y 100.224 - 100.248  445 ps    2.0 ns
``rsp_ready``     in   1      east   M4     y 100.320 - 100.344  445 ps    2.0 ns
``rsp_data``      out  64     east   M4     y 13.728 - 137.016   445 ps    2.0 ns
``VDD``, ``VSS``  -    -      top    M7     section 3            -         -
================  ===  =====  =====  =====  ===================  ========  ========

The clock pin lies wholly inside the outline at the middle of the south
edge, x = 104.016 to 104.040 um, y = 0 to 0.5 um, on a vertical M5
track.

Every budget counts from the mean clock arrival at the registers (section
4). The block's constraints add the 25 ps tolerance of the mean to each
budget, so an input's SDC -max is 380 ps on the west edge, 470 ps on the
east edge and 2.025 ns in shift, and every -min is -25 ps. The neighbours
keep the budgets of the table, counted from their own mean clock arrival.
Outputs see 2 fF on the west edge and 5 fF on the east edge, and the
block's inputs are timed with a ``BUFx2_ASAP7_75t_L`` driver. For hold,
every path outside the block must take at least 0 ps, counted from the
neighbour's mean clock arrival.

3 Power
=======

The block's supply pins are vertical M7 straps, which run the height of the
core from y = 2.151 to 147.699 um. Their place is given below.

=====  ======  ==========  =======================  =========
Net    Straps  Width (um)  West edge x (um)         Pitch (um)
=====  ======  ==========  =======================  =========
VSS    19      0.544       2.780 + 10.8 k           10.8
VDD    19      0.544       3.868 + 10.8 k           10.8
=====  ======  ==========  =======================  =========

The index k runs from 0 to 18, so each VDD strap lies 0.544 um east of a
VSS strap. The top's M8 straps run east to west across the block, and each
crosses every M7 strap of its net with a V7 array. They must lie at most
20 um apart over the block, and each array must have at least 8 cuts.

The static IR drop must stay at or below 3% of the supply on each rail
inside the block, 21 mV at 0.70 V. Sign-off measures it from the M7 pins to
the cells, with every strap fed along its whole length. Its figures for
run 14 are given below with the worst point of each rail.

=====  ========  =========  ================  ===========================
Rail   Drop (%)  Drop (mV)  Worst point (um)  Cell
=====  ========  =========  ================  ===========================
VSS    2.35      16.5       129.600, 98.820   ``clkbuf_leaf_50_clk_regs``
VDD    1.44      10.1       77.436, 51.030    ``clkbuf_leaf_6_clk``
=====  ========  =========  ================  ===========================

Between the north and south SRAM rows the M5 straps stop short of the
outermost rail at each SRAM halo, so four 43 um rail stretches are fed
only from their ends. Large clock buffers sit on two of them, and
sign-off's worst point on each rail is one of these buffers, a
``BUFx12_ASAP7_75t_SL`` clock leaf buffer. The grid was not changed, so
these stretches keep the least margin to the limit.

The drop along an M7 strap between two M8 crossings and across the V7
arrays comes on top of sign-off's figures, and is derived below. The drop
in the top's M8 and M9 grid, its bumps and the package adds to the
block's, and belongs to the top's own budget.

The heaviest M7 straps run over a fakeram7_64x256, whose 5 mW at 0.70 V
is 7.1 mA, shared by three straps of each net over 46.8 um, so each
carries about 51 uA/um. An M7 strap of 0.544 um at 0.401 ohm per square
has 0.737 ohm/um. Fed from M8 straps p apart, its drop midway between two
crossings is j r p^2 / 8, which is 1.9 mV (0.27%) at p = 20 um and 7.5 mV
(1.1%) at p = 40 um. At 20 um a crossing feeds about 1.0 mA, and a V7 array
of 8 cuts at 8.2 ohm each adds 1.0 mV (0.15%). Added to sign-off's 2.35%,
the block's drop is then about 2.8% at worst, inside its 3% by about
1.6 mV. With M8 straps 40 um apart it would reach about 3.7%, over the
limit. These are estimates from the sign-off figures, not a measurement.

4 Clock
=======

The clock enters at the pin in the middle of the south edge, and the tree
inside the block is built and balanced with the SRAM clock pins among its
sinks. The largest insertion delay is at most 350 ps and the skew at most
80 ps at every corner.

The port budgets count from the mean clock arrival at the registers, so the
clock trees of the SRS estimator and the uplink scheduler must match the
block's mean within 25 ps at each corner. The agreed means are given below
with run 14's measured figures, taken with sign-off's extracted
parasitics. The mean is over the register clock pins, and the insertion
and skew include the five SRAM clock pins.

======  =============  ===============  ==========  ==========  ========
Corner  Agreed mean    Window           Measured    Insertion   Skew
======  =============  ===============  ==========  ==========  ========
slow    300 +- 25 ps   275 to 325 ps    277.6 ps    329.5 ps    62.6 ps
fast    180 +- 25 ps   155 to 205 ps    182.2 ps    225.8 ps    53.5 ps
======  =============  ===============  ==========  ==========  ========

At the slow corner the block's mean lies 2.6 ps inside the lower edge of
its window.

5 Routing over the block
========================

Nothing of the block is drawn above M7. The top may route over the block on
M8 and M9 only, which also carry its power grid. M1 to M7 are obstructed in
the LEF over the whole outline, and the block uses M7 for signals as well
as for its supply straps.

6 Reset
=======

``rst_n`` is synchronous to ``clk`` and active low, and enters on the west
edge. It is registered once inside, so the logic resets one edge after
``rst_n`` is sampled low, and ``srs_ready`` and ``rsp_valid`` are low from
just after that sampling edge until at least one full cycle after the first
edge at which ``rst_n`` is sampled high again. The minimum reset is one
cycle, with ``rst_n`` low at one rising edge of ``clk``. A reset clears
every queue, register and counter and drops every packet and selection in
flight, and the SRAM contents are not cleared. The Ozona-BPS port
interface, section 6, gives the exact cycle behaviour.

7 Scan
======

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on
the west edge, and ``scan_en`` high selects shift. Shift runs at 100 MHz,
every port has a budget of 2.0 ns of the 10 ns period, and every clock gate
inside is open while ``scan_en`` is high. The scan flip-flops have only an
inverting output, so a chain's output is its input inverted once for each
flip-flop on the chain. The chain lengths follow from the final netlist and
are given below for run 14.

=======  ======  ===============
Chains   Length  Output
=======  ======  ===============
0        1,241   inverted
1 to 7   1,242   not inverted
=======  ======  ===============

``scan_en`` must be held low in operation, and the scan ports then take the
west edge's 355 ps budget.

8 Release 2.0: the 1.2 GHz grade
================================

Release 2.0 runs ``clk`` at 833 ps and replaces release 1.1 in the same
place on the die. Its ports, port budgets, reset and scan behaviour are
release 1.1's, and sections 2, 5, 6 and 7 hold for it but for the chain
lengths below. The figures in this section come from run 20's database;
run 22, the release run, rebuilt it with the same MD5 sums and wrote views
equal to run 20's.

8.1 Views
---------

``make grade-handoff HANDOFF=build/handoff-grade`` writes and checks the
grade's views, and every check of section 1.1 passed. The table gives
which views differ from release 1.1's, compared file by file.

==========  ===========  ====================================================================
View        Differs      Reason
==========  ===========  ====================================================================
LEF         no           the file is identical: outline, pins, pin order, supply straps and
                         obstructions are release 1.1's
GDS         yes          a new implementation, with the SRAMs in release 1.1's places
netlists    yes          a new synthesis, 67,335 cells in ``bps.v``
SPEF        yes          a new routing, 484 mm of wire
SDC         yes          the functional period is 833 ps; the budgets are release 1.1's
Liberty     yes          the grade's timing, in the latest and earliest libraries
==========  ===========  ====================================================================

Read back on the grade's database, the functional SDC gives a worst setup
slack of 6.2 ps and a worst hold slack of 19.4 ps at the slow corner, and
150.0 ps and 2.7 ps at the fast corner, as with the project's
constraints.

8.2 Timing model
----------------

The table compares the grade's model with its block as section 1.3 does
for release 1.1. The model equals the bare block within 1.5 ps. The
grade's ``rsp_valid`` leaves 467.6 ps after the clock edge at the ``clk``
pin at the slow corner, signed, against 638.3 ps in release 1.1, because
the egress has its own reset register.

======  ==================================  ========  ==============  ==============  ===========
Corner  Figure                                 Model     Block, bare   Block, signed   Difference
======  ==================================  ========  ==============  ==============  ===========
slow    ``srs_valid`` setup                     46.7            46.7            77.3        -30.6
slow    ``srs_valid`` hold                      49.7            49.7            79.6        -29.9
slow    ``clk`` to ``rsp_valid``, latest       437.9           439.4           467.6        -29.7
slow    ``clk`` to ``rsp_valid``, earliest     413.1           413.1           397.3         15.8
fast    ``srs_valid`` setup                    -41.6           -41.6           -23.5        -18.1
fast    ``srs_valid`` hold                      95.9            95.9           113.5        -17.6
fast    ``clk`` to ``rsp_valid``, latest       263.2           264.4           280.8        -17.6
fast    ``clk`` to ``rsp_valid``, earliest     249.8           249.8           239.8         10.0
======  ==================================  ========  ==============  ==============  ===========

8.3 Power grid and IR drop
--------------------------

The grade has the supply pins of release 1.1. Its SRAMs are taken at
5.34 mW for each fakeram7_64x256 and 3.2 mW for the fakeram_256x64, and
sign-off's figure must stay at or below 2.5% on each rail.

The grade's grid differs from release 1.1's in one place. Each band strap
over the width of a context SRAM is carried on to the outermost rail at
that SRAM's halo and joined to it by a via stack from M2 to M5, so that no
rail stretch between the SRAM rows is fed from its ends alone. The flow
setting ``BPS_CHANNEL_STRAPS`` does this by taking the SRAM grid's halo
above and below each SRAM from 2 um to 1.5 um, and the pins and every
other strap are unchanged. The 28 lengthened straps are given below.

=====  ===========  =====  ================================  ================
Net    Rail y (um)  Count  West edge x (um)                  Strap end y (um)
=====  ===========  =====  ================================  ================
VSS    98.820       14     56.292 + 5.4 k, 115.692 + 5.4 k   98.843
VDD    51.030       14     56.484 + 5.4 k, 115.884 + 5.4 k   51.007
=====  ===========  =====  ================================  ================

The index k runs from 0 to 6. The VSS rail lies below the north SRAM row,
and the VDD rail lies above the south SRAM row. Each stretch of 43 um is
now fed every 5.4 um. Sign-off's figures for run 20 are given below with
the worst point of each rail, at 56.9 mW in the workload.

=====  ========  =========  ================  ======================================
Rail   Drop (%)  Drop (mV)  Worst point (um)  Instance
=====  ========  =========  ================  ======================================
VSS    0.65      4.57       74.906, 123.936   context 0, SRAM 0 (supply pin)
VDD    0.65      4.55       10.412, 126.816   input buffer (supply pin)
=====  ========  =========  ================  ======================================

The M7 and V7 share is recomputed below at 5.34 mW, in the manner of
section 3. The SRAM draws 7.63 mA at 0.70 V, shared by three straps of
each net over 46.8 um, so each strap carries 54.3 uA/um. At 0.737 ohm/um
the drop midway between two M8 crossings p apart is j r p^2 / 8. A
crossing feeds j p, and a V7 array of 8 cuts at 8.2 ohm each has
1.025 ohm. The share for the two M8 pitches is given below.

======  ========  ===============  ===============  ================
p (um)  Crossing  M7 strap         V7 array         Share
======  ========  ===============  ===============  ================
20      1.09 mA   2.00 mV (0.29%)  1.11 mV (0.16%)  3.12 mV (0.45%)
40      2.17 mA   8.01 mV (1.14%)  2.23 mV (0.32%)  10.24 mV (1.46%)
======  ========  ===============  ===============  ================

With M8 straps 20 um apart the block's 3% (21 mV) leaves sign-off's figure
at most 17.9 mV, or 2.55%, and the grade's limit of 2.5% keeps 0.4 mV of
that in hand. The grade's 0.65% and the share of 0.45% give about 1.1% in
all. Sign-off's analysis also loads each SRAM with its own Liberty power,
about 3.4 mW at 1.2 GHz. Counted in, each fakeram7_64x256 draws 8.74 mW and
the share at 20 um is 5.10 mV (0.73%), which still leaves the grade at
about 1.4%. These are estimates from the sign-off figures, not a
measurement.

8.4 Clock
---------

The agreed means of section 4 hold for the grade. Its measured figures,
with sign-off's extracted parasitics, are given below. The mean is over
the register clock pins, and the insertion and skew include the five SRAM
clock pins.

======  =============  ===============  ==========  ==========  ========
Corner  Agreed mean    Window           Measured    Insertion   Skew
======  =============  ===============  ==========  ==========  ========
slow    300 +- 25 ps   275 to 325 ps    281.8 ps    325.3 ps    70.8 ps
fast    180 +- 25 ps   155 to 205 ps    186.7 ps    227.6 ps    61.7 ps
======  =============  ===============  ==========  ==========  ========

8.5 Scan
--------

The grade's chains follow from its final netlist. Chains 0, 2, 4 and 6
have 1,246 flip-flops and are not inverted, and chains 1, 3, 5 and 7 have
1,247 and are inverted.
