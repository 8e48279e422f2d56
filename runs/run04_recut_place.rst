.. ===========================================================================
.. run04_recut_place.rst : placement after the search re-cut
.. ===========================================================================

=============================================
Run 04: placement after the search re-cut
=============================================

Run 04 placed the RTL with the search re-cut (tree 2 finishes the low 18
bits of the metric add, the planned copies are kept apart in synthesis, and
the context store picks read data per SRAM and 16-bit group), with the
floorplan that puts SRAM and clock pins on the routing tracks and the flow's
setup check on ``scan_en`` dropped. LANES = 3.

Figures
=======

Timing at the slow corner, functional mode, estimated parasitics::

    tns max -306.40
    wns max -29.24
    accumulator.acc_wdata[52]$_DFFE_PP_/D    -29.24
    accumulator.acc_wdata[116]$_DFFE_PP_/D   -17.54

Every violating endpoint is the accumulator's word register, whose logic
the re-cut did not touch. Run 02 had -0.7 ps on the same path, so the change
comes from placement, with 1,057 more flops in the search.

Stage slack (``scripts/stage_slack.tcl``)::

    Cycle  Stage      Slack  Above worst
    3      align      217.2        214.9
    4      normalize    7.6          5.4
    5      tree 1     105.2        103.0
    6      tree 2      12.2          9.9
    7      final add    2.2          0.0
    8      best        42.7         40.5
    stage_slack: FAIL (spread 214.9 ps, over the limit of 133 ps)

Register fanout (``scripts/register_fanout.tcl``)::

    search.normalizer.noise_scaled[2]$_DFF_P_        26 loads   142.7 ps
    search.g_aligned.aligner.entry[191]$_DFF_P_      25 loads    75.3 ps
    register_fanout: FAIL (2 of 5065 registers over 24 loads, most 26)

The clone list holds 1,518 registers. The SLVT share is 6.03% of 63,679
cells.

Before and after
================

The table compares run 02 with this run.

=========================  ============  ============
Figure                     Run 02        Run 04
=========================  ============  ============
WNS (ps)                   -0.7          -29.2
TNS (ps)                   -2.9          -306.4
stage spread (ps)          315.5         214.9
registers over 24 loads    187           2
most loads                 1,537         26
=========================  ============  ============

Open
====

Only the align stage now lies outside the window; the other five stages
span 2.2 to 105.2 ps. It needs deeper work in cycle 3, for example the power
fetch moved into it with the scaled powers ready a cycle earlier. The last
two fanout misses need one more copy each. Not run on this database: clock
tree, routing and every sign-off check beyond lock, design and bench.
