.. ===========================================================================
.. run19_grade_placement.rst : the 1.2 GHz grade's first placements
.. ===========================================================================

=================================================
Run 19: the 1.2 GHz grade's first placed timing
=================================================

Run 19 synthesized the grade at 833 ps (commit f7eb109 with its
configuration) and placed it three times on the same netlist, each time
judged with ``scripts/placed_timing.tcl`` and ``scripts/stage_slack.tcl``
at the slow corner, functional mode, with parasitics estimated from
placement. The runs used 7 threads. The outline, SRAM positions and all
216 signal pins equal release 1.1's (``grade/pin_table.tcl`` compared
line by line with the placed database's pins).

Synthesis
=========

The first synthesis merged ``egress_reset_q`` into ``reset_q``. The keep
attribute on the declaration stays on the wire, so both registers loaded
``~rst_n`` from identical cells and ``opt_merge`` kept one, which then fed
the egress from the west edge again (review finding C1). ``make
grade-reset-copy`` failed on that netlist::

    grade-synth: no register reset_q in build/grade/results/asap7/bps/base/1_2_yosys.v

With keep on both ``always_ff`` blocks the netlist holds both registers,
9,984 flops in all (release 1.1: 9,983 less the one merged). A probe with
``ABC_CLOCK_PERIOD_IN_PS = 700`` gave a netlist with the same MD5 sum as
at 833 ps, so ABC's target does not bind at either period.

Placements
==========

Placement A is the netlist as synthesized. Placement B adds the
threshold-voltage plan (``grade/vt_plan.tcl``): every RVT cell becomes LVT,
and the register groups that had under 40 ps at a global placement with
LVT alone become SLVT with their fan-in cones, 7,931 cells, for 22.9% SLVT.
Placement C is B after clock tree synthesis and the post-tree repair, with
the clock propagated and its wires estimated on M5, as the flow estimates
them. The table gives the worst slack of each endpoint group.

=============================  =======  =======  =======
Group (ps)                     A        B        C
=============================  =======  =======  =======
accumulator word register      -181.9   -55.0    -37.1
accumulator (flags)            -197.9   -53.7    -37.5
front end                      -57.9    -70.1    -34.0
pair aligner                   -8.9     51.6     30.3
search lanes                   -102.5   18.9     -12.9
best pair                      -45.6    62.1     46.6
egress, ``rsp_ready``          -30.5    32.9     -3.1
east outputs, ``rsp_valid``    73.0     89.0     84.3
west inputs                    246.7    254.8    111.1
TNS                            -43,120  -7,594   -2,573
=============================  =======  =======  =======

The search stages read as follows (``stage_slack.tcl``, window 124 ps; at
C with the platform's clock wire estimate, 51 ohm/um).

=========  ======  ======  ======
Stage      A       B       C
=========  ======  ======  ======
align      -8.9    51.6    26.4
normalize  -68.7   18.9    -12.0
tree 1     60.0    180.6   184.1
tree 2     -63.4   51.3    42.1
final add  -102.5  81.8    45.1
best       -45.6   62.1    30.6
spread     162.5   161.7   196.1
=========  ======  ======  ======

At C the tree's insertion is 337.2 ps at the slow corner with a mean of
290.3 ps and 58.9 ps of skew, and 228.2 ps, 188.6 ps and 49.8 ps at the
fast corner (``scripts/clock_tree.tcl``, estimated parasitics). Hold
repair left no endpoint under its 10 ps margin.

Diagnosis
=========

Three paths stay short after repair, and repair cannot shorten any of them.

- The accumulator's saturating add: ``accumulator.imag_lane[1]`` (a slot
  bit of ``s4_meta_q``) selects one of eight stored lanes for both adders,
  behind three levels of buffers (51, 32 and 13 loads at A, about 70 ps),
  ahead of the 34-bit add, the clamp and the word register's lane write.
  The repair after the tree held it between -37 and -74 ps for 1,800
  iterations, by the flow's own estimate.
- The front end's status counters: synthesis maps each 32-bit increment as
  a ripple of 20 OR gates behind the commit decode (570 ps of the 849 ps
  at B), and SLVT on the cone gained little.
- The tree 1 stage is 160 to 196 ps faster than the worst stage, over the
  124 ps window, once its logic is LVT.

Fix
===

Two RTL changes under the plan's rules for the grade, each reviewed once
(review findings C2 and C3): the accumulator decodes its lane selects one
stage early into one-hot registers (``grade/accumulator.patch``), and each
status counter keeps a registered all-ones flag per low byte, so that an
increment ripples through one byte (``grade/ingress.patch``). No stage is
added and no cycle changes at the ports. The locked bench passes all
twelve runs on the patched RTL with 100% line and branch coverage. The
tree 1 groups and their cones return to RVT (``BPS_RVT_GROUPS``). Run 20
builds these.

The first reading of C used the platform's clock wire estimate (51 ohm/um
in place of M5's 19), which put the egress at -24.6 ps and the front end at
-23.4 ps. The figures above use the flow's M5 estimate, which
``placed_timing.tcl`` now sets once the tree is built.

Not judged here: routing, extracted parasitics and the fast corner's
setup.
