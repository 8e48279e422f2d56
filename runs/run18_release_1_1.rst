.. ===========================================================================
.. run18_release_1_1.rst : one make signoff of both releases from a clean
..                         clone
.. ===========================================================================

=====================================================
Run 18: releases 1.0 and 1.1 in one ``make signoff``
=====================================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` of commit 76be49b, in a
fresh clone with its own empty build folder, at the default eight threads.
It ran from 04:07 to 06:55 UTC as one command (167 minutes 54 seconds) and
exited with status 0. No other detailed route ran beside it.

A ``make signoff`` of commit 21ccf2d (the run 16 sources) had been started
in another fresh clone 27 minutes earlier; it was stopped in its global
route when run 17's change of the ECO script was ready, and its folder was
deleted.

==============================  ======  ===============================================
Step                            End     Result
==============================  ======  ===============================================
flow to GDS                     05:24   22,686 violations after the first detailed-route
                                        iteration and 0 at the end, as in run 14
release 1.0 ECO stage           05:51   59 violations after its first iteration, then 0
release 1.0 sign-off            06:06   SIGNOFF PASS bps, 28 passed
release 1.0 own checks          06:10   own checks passed
patched synthesis               06:13   64,758 cells
flag ECO                        06:33   606, 103, 87 and 0 violations
release 1.1 sign-off            06:50   SIGNOFF PASS bps_flag, 29 passed
release 1.1 own checks          06:55   own checks passed
==============================  ======  ===============================================

Databases
=========

Release 1.0's final database has release 1.0's recorded MD5 sums, and
release 1.1's has run 17's::

    0e73570793f3005bcbcd55818a237ba6  eco/6_final.def
    95fd65b89133bf2c78623add05682406  eco/6_final.v
    8814a5cbe714597aa5995e2264d6ad0f  flag/6_final.def
    8016e992132e083c4db1c4edb5763ce8  flag/6_final.v

Release 1.0
===========

``signoff run signoff/bps.toml --record``::

    SIGNOFF PASS bps: 28 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record

Setup +17.237 ps, hold +4.227 ps, IR drop 2.35%, 52.98 mW and 68,750
cells, equal to runs 14 and 16, and its rows in ``runs/signoff.csv`` were
written unchanged. Every own check passed: floorplan, SLVT 8.74%, stage
spread 82.1 ps, 24 loads at most on 5,022 search registers, the clock
tree (329.5 ps of insertion and 62.6 ps of skew at the slow corner, means
277.6 and 182.2 ps), scan shift (1,258 shift cycles) and the four-state
reset check.

Release 1.1
===========

The flag ECO chose the same register taps as run 17 (four of them from
buffers behind the registers), and its summary equals run 17's line for
line but for the folder names::

    Figure                           Before        After
    setup slack, slow (ps)            17.24        17.23
    hold slack, fast (ps)              4.23         4.24
    hold slack, slow (ps)             26.42        26.44
    cells added                          26
    start cells resized                   0
    start cells moved                     0
    start cells removed                   0
    nets rerouted                        61

The 26 cells are 4 SDFHx1, 4 AO21x1, 4 INVx1, 3 NOR2x1, 2 AND2x2, 2 AND5x1,
2 AO21x2, 2 AOI22x1, 1 AO22x1, 1 NAND2x1 and 1 NAND2x2; repair added no
buffer and resized nothing. The script routes the 61 nets that a new pin
joined. The attempts that failed, and run 16's release 1.1 database with
its +1.5 ps, are in the run 15, 16 and 17 records.

``signoff run signoff/bps_flag.toml --record``::

    PASS  frozen       7 of 7 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bps_flag: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record

Its figures equal run 17's sign-off of the same database in every item but
the RTL simulation's run time. Mutants killed 29 of 30 and 19 of 20, the
survivors being release 1.0's two. Sign-off counts 118 nets whose wires
changed. Every own check passed (``own checks passed``): floorplan, SLVT
8.74% of 68,776 cells, stage spread 81.9 ps, 24 loads at most on 5,024
search registers, the clock tree at both corners, scan shift through all
eight chains (1,242 to 1,243 flops, 1,259 shift cycles) and the four-state
reset check on the patched RTL.

=============================  ==============  ==============  ==============
Figure                         Release 1.0     Release 1.1     Run 16's 1.1
=============================  ==============  ==============  ==============
setup slack (func, SS)         +17.2 ps        +17.2 ps        +1.5 ps
hold slack (FF)                +4.2 ps         +4.2 ps         +4.2 ps
clock slew (TT)                32.4 ps         35.6 ps         36.7 ps
insertion, skew (slow)         329.5, 62.6 ps  329.6, 62.6 ps  329.6, 62.6 ps
insertion, skew (fast)         225.8, 53.5 ps  225.8, 53.5 ps  225.8, 53.5 ps
mean insertion (slow, fast)    277.6, 182.2    277.8, 182.4    277.8, 182.4
port skew (SS)                 29.2 ps         29.1 ps         29.1 ps
static IR drop (VSS, VDD)      2.35%, 1.44%    2.39%, 1.44%    2.39%, 1.44%
power in the workload          52.98 mW        53.00 mW        53.01 mW
cells after routing            68,750          68,776          68,776
cell area                      9,725.5 um^2    9,729.0 um^2    9,729.0 um^2
nets rerouted (sign-off)       none            118             110
=============================  ==============  ==============  ==============

Release 1.1's worst setup paths are release 1.0's, in the pair aligner
(``search.g_aligned.aligner.entry[57]`` and four others at +17.2 to +19.3
ps). ``runs/signoff.csv`` was rewritten with release 1.1's rows from this
run; release 1.0's rows are unchanged.

Hand-off and release run
========================

In the same clone, after the run: ``make handoff NUM_CORES=4
HANDOFF_RESULTS=build/bps/results/asap7/bps/flag HANDOFF=build/handoff-flag``
wrote every view and every check passed::

    handoff_check: PASS (abstract: 218 pins in 208.012 x 149.8 um,
                   38 supply straps, obstructions on M1, M2, M3, M4, M5, M6, M7)
    handoff_check: PASS (netlists: bps.v 68781 cells, bps_lvs.v 171488
                   with 102707 physical-only)
    handoff_check: PASS (constraints: ... slow setup 17.228, slow hold
                   26.444, fast setup 178.782, fast hold 4.244 ps)
    handoff_check: PASS (model_compare: the model within 2 ps of the block
                   timed without driver and derates, at both corners)

The LEF is byte for byte release 1.0's (run 14's). The Liberty tables
differ from release 1.0's by up to 5.07 ps at the slow corner and 2.09 ps
at the fast one. ``make handoff-tables RUN=run18`` wrote the stage slack
table (spread 81.9 ps) and the clone list (1,111 copies in 281 sets, 24
loads at most), and ``scripts/layout_image.py`` the layout picture, both
from release 1.1's database.

``signoff run signoff/bps_flag.toml --release -j 6`` on the same database,
with the ``runs/signoff.csv`` that run 18 recorded (the one now in the
repository)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bps_flag: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults

Not run: a repeat of the flag ECO at another thread count.
