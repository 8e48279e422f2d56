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
208.066 x 149.800 um, with its origin at the south-west corner.

1 Views
=======

``make handoff`` builds the views below from the routed database into
``build/handoff`` and then checks them. By default they come from the ECO
stage's database, and ``HANDOFF_RESULTS=folder`` takes the database and GDS
of another run. The figures quoted in these notes come from the views of
run 09. The views of run 12's routed database (before its ECO) were also
written and passed every check, with the models within 2 ps of the block
timed without driver and derates at both corners. Run 12 is not signed
off, so no view of it is released. Every figure that sign-off measures is
given in the table of targets and results in the README.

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
Liberty     ``bps_slow.lib``,   timing model of the ports, functional mode     slow, fast
            ``bps_fast.lib``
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

The SDC read back at run 09's figures: worst setup slack 12.6 ps and worst
hold slack 21.3 ps at the slow corner, 203.4 ps and 1.7 ps at the fast
corner in the functional mode, as sign-off measured.

1.2 Limits of the views
-----------------------

The views have the limits below.

==========  ==========================================================================
View        Limit
==========  ==========================================================================
GDS         It is the flow's merged layout. From run 12 on the clock pin's M5
            shape lies inside the outline; in run 09 it reached 0.25 um below.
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
            run 09). Sign-off times them.
Liberty     The models cover the functional mode only (``scan_en`` held at 0),
            so the scan ports have no shift timing. They carry no derates and no
            driving cell, and their setup and hold values are scalars, with no
            dependence on the input slew. A clocked output carries only its
            latest delay, so hold at the top against an output is optimistic
            by the amount given in section 1.3. The supplies are plain pins
            without timing. The area is the outline's.
netlists    ``bps.v`` has no supply pins and no taps, fillers or decaps.
            ``bps_lvs.v`` has both, and serves LVS only.
==========  ==========================================================================

1.3 Timing model against the block
----------------------------------

Each Liberty view is written in a session that loads one corner, from the
functional SDC without its ``set_driving_cell`` lines, because the model
writer counts a port's driving cell into every arc from that port. The
table compares four figures of one input and one output path, with a port
delay of 0 against ``clk``. The setup and hold figures are the time before
and after the clock edge at the ``clk`` pin at which ``srs_valid`` must be
stable, and the output figures are the delay from that edge to
``rsp_valid`` with its 5 fF load. Times are in ps. Model is the Liberty
view in a timing run of its own. Block, bare is the routed block with the
model's conditions, without the driving cells and the derates. Block,
signed is the block with the shipped SDC, as sign-off times it. Difference
is the model's figure less the signed block's.

======  ==================================  ========  ==============  ==============  ===========
Corner  Figure                                 Model     Block, bare   Block, signed   Difference
======  ==================================  ========  ==============  ==============  ===========
slow    ``srs_valid`` setup                     -5.6            -5.6           -23.6         18.0
slow    ``srs_valid`` hold                      84.8            84.8           154.7        -69.9
slow    ``clk`` to ``rsp_valid``, latest       548.2           549.4           631.0        -82.8
slow    ``clk`` to ``rsp_valid``, earliest     534.9           410.7           437.7         97.2
fast    ``srs_valid`` setup                    -53.5           -53.5           -54.0          0.5
fast    ``srs_valid`` hold                      97.3            97.3           127.6        -30.3
fast    ``clk`` to ``rsp_valid``, latest       337.7           338.7           375.9        -38.2
fast    ``clk`` to ``rsp_valid``, earliest     330.1           252.4           257.7         72.4
======  ==================================  ========  ==============  ==============  ===========

The model equals the bare block within 1.2 ps, except for the earliest
output delay. The differences from the signed block are the 5% derates and
the ``BUFx2_ASAP7_75t_L`` drivers on ``clk`` and ``srs_valid``, which the
top applies with its own constraints. The earliest output delay of the
model is its latest one, 124 ps after the block's own at the slow corner
and 78 ps at the fast corner. Hold at a receiver of the block's outputs
must therefore be checked on the block's netlist and SPEF in flat timing,
or with the earliest figures of this table.

2 Pins and port timing
======================

The signal pins sit on the west and east edges on M4, and the clock pin on
the south edge on M5. Every pin lies inside the outline and reaches its
edge. The ports are listed below with their budget outside the block in
each mode and their span along the edge, from the lowest pin's south edge
to the highest pin's north edge in run 09's LEF, which is the reference.

================  ===  =====  =====  =====  ===================  ========  ========
Port              Dir  Width  Edge   Layer  Span (um)            func      shift
================  ===  =====  =====  =====  ===================  ========  ========
``clk``           in   1      south  M5     x 104.016 - 104.040  clock     clock
``rst_n``         in   1      west   M4     y 108.480 - 108.504  355 ps    2.0 ns
``srs_valid``     in   1      west   M4     y 108.192 - 108.216  355 ps    2.0 ns
``srs_ready``     out  1      west   M4     y 108.864 - 108.888  355 ps    2.0 ns
``srs_data``      in   128    west   M4     y 108.672 - 145.560  355 ps    2.0 ns
``srs_last``      in   1      west   M4     y 108.960 - 108.984  355 ps    2.0 ns
``scan_en``       in   1      west   M4     y 145.440 - 145.464  355 ps    2.0 ns
``scan_in``       in   8      west   M4     y 148.320 - 149.016  355 ps    2.0 ns
``scan_out``      out  8      west   M4     y 5.952 - 14.520     355 ps    2.0 ns
``rsp_valid``     out  1      east   M4     y 108.480 - 108.504  445 ps    2.0 ns
``rsp_ready``     in   1      east   M4     y 108.768 - 108.792  445 ps    2.0 ns
``rsp_data``      out  64     east   M4     y 12.672 - 136.056   445 ps    2.0 ns
``VDD``, ``VSS``  -    -      top    M7     section 3            -         -
================  ===  =====  =====  =====  ===================  ========  ========

The clock pin lies wholly inside the outline at the middle of the south
edge, x = 104.016 to 104.040 um, y = 0 to 0.5 um, on a vertical M5
track (run 12). Run 09's database held the older shape from y = -0.25 to
0.25 um, of which its abstract kept the part inside the outline.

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
the cells, with every strap fed along its whole length, and found 0.70%
(4.9 mV) in run 09. The drop along an M7 strap between two M8 crossings
and across the V7 arrays comes on top of that, and is derived below. The
drop in the top's M8 and M9 grid, its bumps and the package adds to the
block's, and belongs to the top's own budget.

The heaviest M7 straps run over a fakeram7_64x256, whose 5 mW at 0.70 V
is 7.1 mA, shared by three straps of each net over 46.8 um, so each
carries about 51 uA/um. An M7 strap of 0.544 um at 0.401 ohm per square
has 0.737 ohm/um. Fed from M8 straps p apart, its drop midway between two
crossings is j r p^2 / 8, which is 1.9 mV (0.27%) at p = 20 um and 7.5 mV
(1.1%) at p = 40 um. At 20 um a crossing feeds about 1.0 mA, and a V7 array
of 8 cuts at 8.2 ohm each adds 1.0 mV (0.15%). With both, the block's drop
is about 1.1%, inside its 3%. These are estimates from the sign-off
figures, not a measurement.

4 Clock
=======

The clock enters at the pin in the middle of the south edge, and the tree
inside the block is built and balanced with the SRAM clock pins among its
sinks. The largest insertion delay is at most 350 ps and the skew at most
80 ps at every corner.

The port budgets count from the mean clock arrival at the registers, so the
clock trees of the SRS estimator and the uplink scheduler must match the
block's mean within 25 ps at each corner. The agreed means are given below
with run 09's measured figures, which are means over the register clock
pins with extracted parasitics.

======  =============  ===============  ==========  ==========  ========
Corner  Agreed mean    Window           Measured    Insertion   Skew
======  =============  ===============  ==========  ==========  ========
slow    300 +- 25 ps   275 to 325 ps    288.0 ps    349.1 ps    71.1 ps
fast    180 +- 25 ps   155 to 205 ps    181.5 ps    230.0 ps    57.1 ps
======  =============  ===============  ==========  ==========  ========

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
are given below for run 09.

=======  ======  ===============
Chains   Length  Output
=======  ======  ===============
0        1,241   inverted
1 to 7   1,242   not inverted
=======  ======  ===============

``scan_en`` must be held low in operation, and the scan ports then take the
west edge's 355 ps budget.
