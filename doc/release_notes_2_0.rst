.. ===========================================================================
.. release_notes_2_0.rst : Ozona-BPS release 2.0 notes
.. ===========================================================================

=============================
Ozona-BPS release 2.0 notes
=============================

Release 2.0 of Ozona-BPS is the block's 1.2 GHz grade, for the SoC's
faster bin, in which the block, the SRS estimator and the uplink scheduler
run from one root at 833 ps. It carries release 1.1's function cycle for
cycle and drops into release 1.1's place on the die. It is a full
implementation from RTL: its own synthesis, floorplan, placement, clock
tree, routing and ECO stage (specification, section 18). Releases 1.0 and
1.1 stay as they were.

1 Changes at the ports
======================

Nothing changes at the ports. Every response word, the 737-cycle
port-visible latency, the 8-cycle search latency, the 528-cycle rate and
every reset behaviour are release 1.1's, and release 1.1's locked bench
passes unchanged on the grade's RTL and on both of its netlists. The
outline, pins, pin order and supply pins of the abstract equal release
1.1's. Only the clock changes.

=================  ============================================================
Item               Release 2.0
=================  ============================================================
``clk``            833 ps in the functional mode, 10 ns in scan shift
port budgets       355 ps west, 445 ps east, from the mean clock arrival, as
                   in release 1.1
scan chains        eight, as in release 1.1, of 1,246 or 1,247 flops
``ID``             as in releases 1.0 and 1.1
=================  ============================================================

2 Views
=======

The views are written by ``make handoff`` from the grade's database into
``build/handoff-grade``. The Ozona-BPS integration notes, section 8, give
which views differ from release 1.1's and the grade's timing model, IR
and clock figures.

3 What was run
==============

Runs 19 to 22 are recorded in ``runs/``. Run 19 placed the grade's first
synthesis and found the three paths that the RTL patches address. Run 20
built the patched grade to GDS in a development build folder, stage by
stage. Run 21 rebuilt it in a clean clone to the same databases. Run 22,
one ``make signoff`` of a clean clone of commit 19366bd, built all three
releases and signed release 2.0 off: its grade databases equal run 20's,
so the figures below hold for both runs.

=======================================  ========================================================
Run                                      Result
=======================================  ========================================================
``make signoff`` of a clean clone        exit 0 after 4 h 12 min; SIGNOFF PASS on ``bps_1200``
(run 22)                                 with 29 passed, and on releases 1.0 and 1.1, which
                                         rebuilt to their recorded MD5 sums; every own check,
                                         hand-off check, proof and the LEF comparison passed
``signoff run`` on run 20's database     SIGNOFF PASS, 29 checks passed, 5 not applicable;
(``--record``)                           setup +6.2 ps, hold +2.7 ps, IR drop 0.65% and 0.65%,
                                         56.9 mW in the workload
own checks on run 20's database          floorplan, SLVT 20.79%, stage spread 88.6 ps, fanout
                                         24 at most, clock tree, scan shift, four-state reset
``scripts/compare_lef.py``               the grade's LEF against release 1.1's: equal outline,
                                         218 pins in the same order, equal pin shapes
``signoff run --release`` on the same    SIGNOFF PASS, 30 checks passed, the record check with
database                                 the rows of the run above
``make grade-proof``                     both changed modules equal to release 1.1's
``make ci`` on a clean clone             passed in 16 minutes
=======================================  ========================================================
