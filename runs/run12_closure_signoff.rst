.. ===========================================================================
.. run12_closure_signoff.rst : whole sign-off after the closure changes
.. ===========================================================================

================================================
Run 12: whole sign-off after the closure changes
================================================

Run 12 was ``make signoff`` on a clean checkout of commit 62362b9, with
eight threads. Against run 09 it holds the RTL without constant flops (run
10), the clock pin inside the outline, the root buffer, the SRAM clocks two
levels up the tree, the scan chains reordered by leaf net, the hold classes
in the log, and the ECO stage.

Flow
====

The table below compares the flow's steps with run 09.

==================================  ===============================  ===============================
Step                                Run 09                           Run 12
==================================  ===============================  ===============================
synthesis                           64,537 cells, 9,979 registers    64,448 cells, 9,979 registers
hold endpoints before repair        3,238 (on run 09's placement)    1,152
hold buffers after the tree         5,832                            953
hold buffers at global route        259                              51
global route                        no overflow, WNS 0               no overflow, WNS +12.1 ps
detailed route                      8 iterations, 45 min 41 s        8 iterations, 45 min 9 s,
                                                                     25.9 GB
flow to GDS                         about 95 min                     83 min
==================================  ===============================  ===============================

The hold classes before repair, from the log of the tree step, are given
below. Slack is at the fast corner, in ps, and an endpoint is counted when
it lies below the 10 ps repair margin.

====================  ================  ===========
Class                 Run 09 placement  Run 12
====================  ================  ===========
SRAM inputs           611 (-55.0)       573 (-37.6)
scan-in pins          2,362 (-41.9)     319 (-40.4)
ports                 195 (-58.8)       214 (-53.0)
register to register  70 (-13.1)        46 (-5.7)
====================  ================  ===========

After repair two endpoints remain below 10 ps (10.0 and 9.8 ps), none
below zero.

Own checks before the ECO
=========================

On the routed database with sign-off's parasitics, before the ECO::

    clock_tree: slow: mean 294.2, insertion 346.3, skew 60.1
                fast: mean 189.6, insertion 231.2, skew 51.1  PASS
    slvt_share: PASS (SLVT 8.77% of 68778 cells, limit 32%)
    stage_slack: PASS (spread 85.7 ps, limit 133 ps)
    register_fanout: PASS (5022 registers, most loads 24, limit 24)

Insertion at the slow corner fell from 349.1 to 346.3 ps, which misses the
closure aim of 335 ps. The latest sink is now an aligner register
(``search.g_aligned.aligner.entry[99]``) behind its clock gate, and the
SRAM pins arrive between 279.7 and 305.1 ps.

ECO
===

Sign-off's timing of the routed database (``--only
parasitics,slack,electrical,clocks -D variant=base``) found two misses::

    FAIL  electrical  slew/func/SS: 39 pins over; worst _070250_/A1 0.3493 ns (at most 0.32)
                      slew/func/FF: 46 pins over; worst 0.368 ns
    FAIL  slack       hold/func/FF: -0.001042 ns, scan_in[0] to
                      accumulator.s2_real_sum_q[22]$_DFF_P_/SI; 1 of 21015 endpoints

The slew miss is one net of 140 loads behind a ``BUFx10`` placement
repair buffer. The hold miss is the first flop of chain 0 after the
reordering, whose leaf net arrives late. The ECO found the same two
(setup +12.86 ps, hold -0.70 ps in its own timing), split the net with
one buffer and added one hold buffer.

The first ECO run destroyed the wires of every net of each cell that had
a pin moved, 344 nets, and its detailed route stood at 632 violations
after a restart on DRT-1231 (``egress.entry_word1[26]/SI`` without an
access point), so it was stopped. With only the nets whose connections
changed rerouted (4 nets, commit 2980ce6), the route again walked the
whole die at about 16 minutes an iteration, with 190 to 250 violations in
its first passes, and stopped at the same DRT-1231.

Both ECO runs were stopped, at 04:57 and 05:44, so that the routed
database could still be signed off and recorded in this session. The ECO
stage stays in ``make signoff``, and its repair path is not yet shown to
route clean.

Sign-off of the routed database
===============================

The routed database before the ECO was signed off in full with ``signoff
run signoff/bps.toml -D variant=base`` (folder ``run12-base-signoff``)::

    SIGNOFF FAIL bps (not signed off): 25 passed; failed: slack, clocks,
        electrical, record; not applicable: frozen, antenna, rebuilt,
        levels, faults
    FAIL  slack       hold/func/FF, hold/shift/FF: -0.001042 ns, scan_in[0] to
                      accumulator.s2_real_sum_q[22]$_DFF_P_/SI; 1 of 21015 endpoints
    FAIL  clocks      slew/func/TT, slew/shift/TT: 62.374 ps (at most 60),
                      ingress.commit_entry[15]$_DFF_P_/CLK; 7 of 9935 pins over
    FAIL  electrical  slew: 39 pins over at SS and TT, 46 at FF, all on one net;
                      worst _070250_/A1 0.368 ns (at most 0.32)
    FAIL  record      die_aspect is not in runs/signoff.csv (--record writes it)
    PASS  rtl         7 of 7 items passed
    PASS  gatesim     24 of 24 items passed
    PASS  drc, lvs, equiv, ir, power, routing, crossings, bench, coverage, mutants

The register comparison passes on the final netlist, so the cause found in
run 10 is confirmed. The three timing misses are new. The hold miss and the
data slew miss are the ECO's two repairs. The clock slew miss is one leaf
net of the ingress at the typical corner only.

Own checks on the same database, with sign-off's parasitics::

    check_floorplan: FLOORPLAN CHECK PASS (pin shapes inside outline: 0 outside)
    clock_tree: PASS, slow 346.3 / 60.1 / mean 294.2, fast 231.2 / 51.1 / mean 189.6
    slvt_share: PASS (8.77%)
    stage_slack: PASS (spread 85.7 ps)
    register_fanout: PASS (most loads 24)
    scan_shift: PASS
    reset_xcheck: PASS
    make handoff: every view written and checked

Before and after
================

The table below compares run 09's record with run 12's routed database.

================================  ===================  ===================
Figure                            Run 09               Run 12
================================  ===================  ===================
verdict                           OPEN (rtl)           FAIL (slack, clocks,
                                                       electrical, record)
registers differing from the RTL  56                   0
setup slack, worst                +12.6 ps             +12.9 ps
hold slack, worst                 +1.7 ps              -1.0 ps
clock insertion, slow             349.1 ps             346.3 ps
clock skew, slow (own check)      71.1 ps              60.1 ps
mean insertion, slow / fast       288.0 / 181.5 ps     294.2 / 189.6 ps
clock slew, worst                 34.9 ps              62.4 ps (TT)
hold buffers                      6,091                1,004
cells after routing               71,876               68,778
standard-cell area                9,953 um^2           9,728 um^2
stage spread                      53.1 ps              85.7 ps
IR drop                           0.70%                2.36%
power                             53.2 mW              53.0 mW
================================  ===================  ===================

Not done in this run: the ECO's routed repair, a sign-off of the ECO's
database, the ``--record`` run, and the release run. IR drop rose from
0.70% to 2.36% and stays inside 3%; its cause was not looked into.
