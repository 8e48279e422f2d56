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

Clock slew at the typical corner
================================

Sign-off's worst clock-pin slew at TT rose from 32.4 ps in release 1.0 to
35.6 ps in release 1.1, against the 60 ps limit. The two figures come from
different leaf nets. Release 1.0's worst pin is ``ingress.commit_entry[0]``
on ``clknet_4_10__leaf_ingress.write_clk``, a BUFx12 driving seven loads up
to 52 um away over 80.7 um of wire, and it reads 32.41 ps in both releases.
Release 1.1's worst pin is the new register ``search.active_saturated`` on
``clknet_leaf_53_clk_regs`` at 35.57 ps. Outside the three leaf nets that
gained a register, no register's clock-pin slew moved by more than 1.1 ps.

The rise comes from wire, not from load. The flag ECO places each new
register at the gate that drives its data input and clocks it from the leaf
net of the nearest register of its group. ``search.active_saturated`` stands
at (119.4, 97.7) um, 56 um from its leaf buffer at (154.6, 118.5) um, so
the leaf's routed wire grew from 17.2 to 70.3 um and its wire capacitance
from 2.54 to 12.89 fF, while the added clock pin is 0.49 fF. The buffer's
output slew rose from 12.7 to 18.3 ps, its ten other registers now see 18.4
to 20.5 ps, and the far register sees 35.6 ps. ``search.pending_saturated``
lies 39 um from its leaf buffer and reaches 26.0 ps. The two accumulator
flags lie about 10 um from theirs and reach 14.8 ps.

The trace ran openroad (two threads) on each release's final database with
the TT Liberty, sign-off's typical-corner parasitics of that release, and
``constraints/bps.sdc`` and ``constraints/bps_scan.sdc`` in the functional
mode with the clock tree built. Its register clock-pin slews equal
sign-off's to 0.01 ps. For the worst leaf of release 1.1::

    leaf clknet_leaf_53_clk_regs
      driver      clkbuf_leaf_53_clk_regs/Y (BUFx12_ASAP7_75t_SL), input slew 27.20 ps
      sinks       12
      slew        driver 18.29 ps, worst sink 35.57 ps at search.active_saturated$_DFFE_PP_/CLK
     Pin capacitance: 4.6587-6.0739
     Wire capacitance: 12.8884

Every leaf buffer in the table is a BUFx12_ASAP7_75t_SL. The table gives
each leaf net at TT in both releases: its loads, pin and wire capacitance
(fF, the larger of rise and fall), routed length (um) from the database,
and the slew at the buffer's output and at the worst sink (ps).

=====================================  =======  =====  =======  ========  ======  ======  ======
Leaf net                               Release  Loads  Pin cap  Wire cap  Length  Driver  Sink
=====================================  =======  =====  =======  ========  ======  ======  ======
clknet_leaf_53_clk_regs                1.0      11     5.58     2.54      17.2    12.70   13.20
clknet_leaf_53_clk_regs                1.1      12     6.07     12.89     70.3    18.29   35.57
clknet_leaf_10_clk_regs                1.0      13     6.52     2.04      13.8    13.13   13.30
clknet_leaf_10_clk_regs                1.1      14     7.01     7.66      51.2    16.21   26.02
clknet_leaf_22_accumulator.word_clk    1.0      12     5.90     2.98      15.4    12.72   12.97
clknet_leaf_22_accumulator.word_clk    1.1      14     6.88     4.93      23.0    14.33   14.80
clknet_4_10__leaf_ingress.write_clk    1.0      7      3.62     9.74      80.7    13.94   32.41
clknet_4_10__leaf_ingress.write_clk    1.1      7      3.62     9.74      80.7    13.94   32.41
=====================================  =======  =====  =======  ========  ======  ======  ======

In release 1.1 the worst sink of each of the first three nets is its new
register (``search.active_saturated``, ``search.pending_saturated`` and
``accumulator.saturated_q[1]``). Every net but
``clknet_leaf_22_accumulator.word_clk`` counts a dummy load inverter
from clock tree synthesis among its loads.

Not checked: the slow and fast corners' clock-pin slews were not traced,
and clocking the two search flags from a nearer leaf of the same tree
(``clkbuf_leaf_50_clk_regs`` lies 10.6 um from ``search.active_saturated``,
``clkbuf_leaf_84_clk_regs`` 10.3 um from ``search.pending_saturated``) was
not tried. The ECO script is unchanged.
