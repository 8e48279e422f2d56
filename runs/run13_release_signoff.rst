.. ===========================================================================
.. run13_release_signoff.rst : root buffer, ECO route and release sign-off
.. ===========================================================================

==============================================
Run 13: root buffer, ECO route and sign-off
==============================================

Run 13 was built from a clean clone of commit 463e76d with eight threads.
Against run 12 its flow differs only in the clock root buffer
(``BUFx8_ASAP7_75t_L`` for ``BUFx4_ASAP7_75t_L``). The flow was taken to
global route first, and ``make signoff`` then continued from there after
the clone was moved to the ECO commits (aff053e to 17a7927), which change
only the ECO script, its Makefile rules and the test plan. The ECO stage
was run a second time at commit b67fb7e, again with only the ECO changed.

Clock root buffer
=================

Run 12's insertion of 346.3 ps missed the aim of 335 ps with a mean of
294.2 ps, 19 ps inside the window's lower edge. A larger root buffer moves
every sink by the same amount. Swapped into run 12's routed database and
timed with its sign-off parasitics, the candidates read as below.

=====================  ===========  ==========  ==========  ===========
Root buffer            Insertion    Mean slow   Mean fast   Skew slow
=====================  ===========  ==========  ==========  ===========
BUFx4_ASAP7_75t_L      346.3        294.2       189.6       60.1
BUFx4_ASAP7_75t_SL     337.7        286.1       187.4       60.6
BUFx8_ASAP7_75t_L      332.1        280.5       184.7       61.3
BUFx6f_ASAP7_75t_L     329.2        277.5       181.9       61.8
BUFx12_ASAP7_75t_L     329.1        277.5       183.9       61.5
=====================  ===========  ==========  ==========  ===========

``BUFx8_ASAP7_75t_L`` is the one that meets the aim with the most room
above the 275 ps edge of the mean window.

Flow
====

The table below compares the flow's steps with run 12.

==================================  ===========================  ===========================
Step                                Run 12                       Run 13
==================================  ===========================  ===========================
hold endpoints before repair        1,152                        1,151
hold buffers after the tree         953                          937
hold buffers at global route        51                           53
global route                        no overflow, WNS +12.1 ps    no overflow, WNS +12.3 ps
detailed route                      8 iterations to 0, 45 min    7 iterations to 0, 42 min
==================================  ===========================  ===========================

ECO, first attempt
==================

On the routed database with sign-off's parasitics the ECO read setup
+1.36 ps at the slow corner, hold +0.72 ps at the fast corner, and 8 clock
pins over its 57 ps aim at the typical corner (61.3 ps, the ingress leaf
net of run 12). It swapped one cell to a faster flavour, added one hold
buffer and moved the ingress leaf buffer from x = 54.9 to 93.7 um, the
nearest free site to the middle of its sinks. The clock nets' double
spacing rule was taken off, which brought the router's first iteration
from 292 violations (run 12's database, rule kept) to 59, and the route
kept the existing wires and ended with none after two iterations.

Sign-off of that database passed every timing check (setup +17.2 ps, hold
+4.2 ps, clock slew 32.4 ps) but failed routing, drc and lvs::

    FAIL  routing  Min_Area/M2 22093, Corner_Spacing/M3 5230, ...
    FAIL  drc      V1.M2.EN.2 17474, M3.S.6 1598, M2.S.6 220, ...
                   gds/wires: 8 wires, vias or pins of the database are
                   missing from the GDS
    FAIL  lvs      gds/wires (the same 8)

Net ``_000001_`` shows the cause: the flow's database holds three ``RECT``
patches on M2, and the ECO's holds none, with every wire rewritten as
ordered paths. The first reading was that the router drops the patches of
the wires it keeps, so a second attempt (commit b67fb7e) routed every
signal wire again from the global routes.

ECO, second attempt
===================

The full route converged in six iterations (22,343, 3,002, 2,021, 51, 2,
0 violations), and its database failed the same way (Min_Area/M2 22,214,
V1.M2.EN.2 17,141, 9 wires missing from the GDS) with every timing check
passing again. The ECO's database held only 227 patches against the
flow's 120,007, already in ``6_1_fill.odb`` as the ECO wrote it. The ECO
wrote its database after extracting parasitics for its own figures, and
the extractor reorders every wire into paths, which drops the patches.
Commit 9859049 writes the database ahead of the extraction and returns to
the incremental route.

ECO, third attempt
==================

At commit 9859049 the ECO made the same repairs as the first attempt (one
hold buffer, one resized cell, the ingress leaf buffer centred, eight nets
rerouted). The incremental route went from 59 violations to none in two
iterations (12 minutes, 27.5 GB peak), and the database kept 120,007
patches, as many as the flow's. Its ``eco_summary.txt``::

    Figure                           Before        After
    setup slack, slow (ps)             1.36        17.76
    hold slack, fast (ps)              0.72         4.23
    clock pins over the aim               8            0
    clock pin slew, typ (ps)          61.32        32.41

Sign-off
========

``signoff run signoff/bps.toml --record`` on the third ECO database, in
the clone moved to commit a72abe2 (documents only after 9859049), gave::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS bps: 28 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record

with setup +17.2 ps (func, SS), hold +4.2 ps (FF, both modes), clock slew
32.4 ps, IR drop 2.35%, power 53.0 mW, 68,750 placed cells, 0 judged DRC
violations and 0 router violations. ``runs/signoff.csv`` is recorded from
this run. This is not yet a single ``make signoff`` from a clean checkout,
since the flow and the ECO ran at different commits (run 14).

The own checks on the second ECO database, with sign-off's parasitics, all
passed::

    clock_tree: slow mean 278.8, insertion 330.2, skew 62.7
                fast mean 183.3, insertion 225.6, skew 53.2  PASS
    slvt_share: PASS (8.74%)      stage_slack: PASS (spread 77.5 ps)
    register_fanout: PASS (24)    scan_shift, reset_xcheck, floorplan: PASS

Clock insertion at the slow corner is 330.2 ps, inside the 335 ps aim.
Sign-off of the second ECO database had given setup +17.2 ps, hold +4.2 ps,
clock slew 32.4 ps, IR drop 2.35% and power 53.0 mW, with 25 checks
passing and routing, drc and lvs failing as described above.

Mutants that survive
====================
Two mutants of sign-off's draw survive every run. Each was simulated on a
copy of the RTL with the change applied by hand, with every port (including
``scan_out``) traced in every cycle of the twelve runs and ten more seeds.
Neither trace differed from the unchanged RTL, although each changed
register took its new value about a thousand times a run. The analysis is
given below. The property checks named here were run with SymbiYosys (ABC
PDR) on scratch copies and are not kept in the project.

Accumulator start word, bit 3 stuck at 0 (``s0_word_q``). The mutant clears
bit 3 only in cycles where the entry stage neither starts nor advances. A
new vector always starts from word 0, so the word is right whenever the
stage holds a valid entry. The word reaches the outside only as the SRAM
address of the accumulator, and the context store passes that address to
the SRAM only while ``acc_en`` is high. The property "``acc_en`` implies
equal addresses" was proved on the accumulator, and failed, as it must,
without the ``acc_en`` term. No input sequence can therefore reveal this
mutant.

Search pending-noise load, bit 0 of the selector constant
(``pending_noise``). The mutant loads the done-noise value in place of the
queued second context's noise at a search start. The two differ only if a
third context closes while two are queued, and the block holds two
contexts, each freed only when its search is released. The search side was
proved with the two-context limit assumed (and failed without it), and the
accumulator side, that the done-noise value changes only with a done pulse
or across a reset, was proved as well. The two-context limit itself was
not proved on the whole block: the check stopped undecided after 26
minutes. In simulation, starts with two contexts queued occur 16 to 18
times in each egress run, and the queued noise always equalled the
done-noise value there.
