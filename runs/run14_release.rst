.. ===========================================================================
.. run14_release.rst : clean-checkout sign-off of release 1.0
.. ===========================================================================

=====================================
Run 14: sign-off of release 1.0
=====================================

Run 14 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit a72abe2, with ``build/`` empty at the start. It is the
single run from a clean checkout that the closure asks for. Its flow inputs
equal those of run 13, and its ECO script is that of run 13's third
attempt, so it also shows whether the flow repeats at a fixed thread count.

Flow and ECO
============

Every step repeated run 13 exactly. The table compares the figures that
were read at each step.

==================================  ==========================  ==========================
Step                                Run 13                      Run 14
==================================  ==========================  ==========================
hold endpoints after the tree       1,149, 937 buffers          1,149, 937 buffers
hold buffers at global route        53                          53
detailed route, first iteration     22,686 violations           22,686 violations
detailed route, end                 0 violations                0 violations
ECO (third attempt in run 13)       1 buffer added, 1 resized,  the same
                                    1 leaf buffer centred
ECO database, DEF and netlist       same MD5 sums               same MD5 sums
==================================  ==========================  ==========================

The flow took 95 minutes to its final report, 50 of them in detailed
routing (25.8 GB peak), and the ECO stage 20 minutes with its sign-off
extraction. The ECO's summary is that of run 13's third attempt: setup
slack at the slow corner from +1.36 to +17.76 ps, hold slack at the fast
corner from +0.72 to +4.23 ps, and the typical clock-pin slew from 61.32
to 32.41 ps.

Release database
================

Run 14's ECO database is release 1.0's. Its final DEF and netlist have
these MD5 sums, equal to those of run 13's third ECO database::

    0e73570793f3005bcbcd55818a237ba6  6_final.def
    95fd65b89133bf2c78623add05682406  6_final.v

A rebuild with ``make signoff`` compares its database by these sums. The
Makefile's default thread count is eight, the count at which run 13 and
run 14 gave the same sums; at another count the detailed router takes
other paths and the database differs.

Sign-off
========

``signoff run signoff/bps.toml --record -j 8``, as ``make signoff`` calls
it, gave::

    PASS  lvs          7 of 7 items passed, 239 s
    PASS  drc          3 of 3 items passed, 874 s
    PASS  rtl          7 of 7 items passed, 926 s
    PASS  mutants      2 of 2 items passed, 929 s
    SIGNOFF PASS bps: 28 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record

with every other check passing and ``signoff/pending`` empty. The figures
equal run 13's third ECO database to the last digit, and the recorded
``runs/signoff.csv`` is the same file.

======================================  ======================  ==================
Figure                                  Limit                   Run 14
======================================  ======================  ==================
setup slack (func, SS)                  at least 0              +17.2 ps
hold slack (FF, func and shift)         at least 0              +4.2 ps
clock slew (TT)                         at most 60 ps           32.4 ps
worst slew, worst load                  Liberty limits          292.1 ps, 13.7 fF
port skew (SS)                          at most 44.4 ps         29.2 ps
static IR drop (VSS, VDD)               at most 3%              2.35%, 1.44%
power in the workload (TT)              reported                53.0 mW
cells after routing                     about 50,000            68,750
cell area                               reported                9,725.5 um^2
judged DRC violations, router           none                    0, 0
mutants killed                          sign-off's limit        96.7%
======================================  ======================  ==================

Release run
===========

``signoff run signoff/bps.toml --release -j 8`` was run in run 14's
checkout, moved to commit bd0e13a (documents and the recorded
``runs/signoff.csv`` only), on run 14's database::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bps: 29 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults

The same release run on run 13's third ECO database, at commit a72abe2
with the recorded file beside it, had passed the same way.

Hand-off
========

``make handoff`` on run 14's database wrote every view and each view's
check passed. The LEF, the model comparison and the SDC read-back equal
those written from run 13's third ECO database::

    handoff_check: PASS (abstract: 218 pins in 208.012 x 149.8 um,
                   38 supply straps, obstructions on M1, M2, M3, M4, M5, M6, M7)
    handoff_check: PASS (netlists: bps.v 68755 cells, bps_lvs.v 171464
                   with 102709 physical-only)
    handoff_check: PASS (constraints: ... slow setup 17.237, slow hold
                   26.421, fast setup 178.616, fast hold 4.227 ps)
    handoff_check: PASS (model_compare: the model within 2 ps of the block
                   timed without driver and derates, at both corners)

``make handoff-tables RUN=run14`` wrote the per-stage slack table (spread
82.1 ps) and the clone list (1,111 copies in 281 sets, 24 loads at most).

DRC windows
===========

Sign-off's DRC deck runs on 63 of the die's 315 windows, drawn by a seed.
Besides the default draw, ``signoff run --only drc`` was run with
``--seed 2`` and ``--seed 3`` on the same database, and each passed its 3
items with no judged violation (22,936 and 24,007 markers in
rules that stock blocks break too, which are not judged). The overlap of
the three draws was not counted, so the share of windows checked is not
known beyond 63 a draw.

Own checks
==========

The own checks that ``make signoff`` runs after sign-off read sign-off's
parasitics, and every one passed::

    FLOORPLAN CHECK PASS (pin shapes inside the die, clock pin on a track)
    slvt_share: PASS (SLVT 8.74% of 68750 cells, limit 32%)
    stage_slack: PASS (spread 82.1 ps, limit 133 ps)
    register_fanout: PASS (5022 registers, most loads 24, limit 24)
    clock_tree: PASS (every corner within the insertion, skew and mean limits)
    scan_chains: PASS structure, 1258 shift cycles
    scan_shift: PASS (113 s)
    reset_xcheck: PASS

The clock tree check gives the figures below, in ps, with the SRAM clock
pins counted in the insertion and skew.

======  ===========  =========  =====  ==============
Corner  Mean         Insertion  Skew   Mean window
======  ===========  =========  =====  ==============
slow    277.6        329.5      62.6   300 +- 25
fast    182.2        225.8      53.5   180 +- 25
======  ===========  =========  =====  ==============

The whole ``make signoff`` took 146 minutes of wall time with eight
threads for the flow and the ECO.
