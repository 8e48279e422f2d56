.. ===========================================================================
.. run22_release_2_0.rst : one make signoff of all three releases from a
..                         clean clone
.. ===========================================================================

=============================================================
Run 22: releases 1.0, 1.1 and 2.0 in one ``make signoff``
=============================================================

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` of commit 19366bd, in a
fresh clone with its own empty build folder, at the default eight threads
for release 1.0 and 1.1 and seven for the grade, as ``make signoff`` sets
them. It ran from 14:20:57 UTC as one command under ``/usr/bin/time -v``
and ended at 18:32:30 (4 hours 11 minutes 33 seconds) with exit status 0. No other flow run
or detailed route ran beside it. A sampler wrote the machine's used
memory and the largest process every 30 s.

The clone had no ``../shared/lock`` beside it when release 1.0's sign-off
ran, so that run's ``lock`` check read not applicable. The lock was placed
beside the clone at 16:48, before release 1.1's sign-off, and ``signoff
run signoff/bps.toml --only lock`` in the same clone then passed (3 of 3
items). Release 1.1's and release 2.0's sign-off ran with the lock.

The grade's steps ran in the background of the same command, as the
recipe orders them (design review, G1). Times are UTC, read from each
step's last output file; the peak is the router's own figure for a
detailed route, and ``-`` where no route ran.

==============================  ======  ==========  ===============================================
Step                            End     Route peak  Result
==============================  ======  ==========  ===============================================
grade to global route           14:45   -           64,709 cells, beside release 1.0's flow
release 1.0 flow to GDS         15:43   25.7 GB     detailed route 14:50 to 15:38 (48 min); 22,686
                                                    violations after the first iteration, 0 at the end
release 1.0 ECO stage           16:08   27.5 GB     incremental route 13 min; 59 violations, then 0
release 1.0 sign-off            16:20   -           SIGNOFF PASS bps, 27 passed
release 1.0 own checks          16:24   -           own checks passed
patched synthesis               16:26   -           64,758 cells
flag ECO                        16:49   26.3 GB     incremental route 13 min; 606, 103, 87 and 0
release 1.1 sign-off            17:02   -           SIGNOFF PASS bps_flag, 29 passed
release 1.1 own checks          17:06   -           own checks passed
release 1.1 hand-off            17:14   -           every hand-off check passed
grade detailed route            17:35   25.4 GB     16:49 to 17:35 (46 min); 21,915 violations after
                                                    the first iteration, 0 at the end
grade to GDS                    17:40   -           fill, GDS and the flow's report
grade ECO stage                 18:06   26.9 GB     incremental route 13 min; 28 violations, then 0
grade sign-off                  18:17   -           SIGNOFF PASS bps_1200, 29 passed
grade own checks                18:21   -           own checks passed
grade hand-off                  18:28   -           every hand-off check passed
grade proofs                    18:32   -           ``ingress`` and ``accumulator`` PASS
LEF comparison                  18:32   -           LEF COMPARE PASS (6 items)
==============================  ======  ==========  ===============================================

No two detailed routes overlapped. The machine's used memory, sampled
every 30 s, peaked at 31.4 GB at 16:56, while the grade routed beside
release 1.1's sign-off; ``/usr/bin/time`` gives 28.2 GB as the largest
single process. The router peaks above are its ``DRT-0267`` figures, and
for the two whole-die routes the flow's own log line (25,697,208 and
25,415,540 kB).

Databases
=========

Release 1.0's and release 1.1's final databases have their recorded MD5
sums (release 1.0's from run 14, release 1.1's from run 17)::

    0e73570793f3005bcbcd55818a237ba6  eco/6_final.def
    95fd65b89133bf2c78623add05682406  eco/6_final.v
    8814a5cbe714597aa5995e2264d6ad0f  flag/6_final.def
    8016e992132e083c4db1c4edb5763ce8  flag/6_final.v

Release 1.0's stage databases equal run 18's by SHA-1 at every stage from
synthesis through the tree, and again at the detailed route and the fill
(``5_2_route.odb``, ``6_1_fill.odb``). Its global-route database
``5_1_grt.odb`` is 108 bytes shorter than run 18's. Read back in
OpenROAD, both hold the same instances, masters, locations and placement
status, the same nets and the same route guides, layer by layer and box
by box, and the same non-default rule on each net; no string in the two
files differs. What differs in the binary layout was not found. The
detailed router read both to the same routed database.

The grade's stage databases equal run 20's and run 21's by SHA-1 from
detailed placement through global route (``3_5_place_dp``, ``4_1_cts``,
``5_1_grt``), and again at the detailed route and the fill
(``5_2_route``, ``6_1_fill``). The grade's final database after its ECO
stage has run 20's MD5 sums (``6_final.odb`` 0dc8e73728c2a42b826c4826fc21b4be,
``6_final.def`` 5404a681fa77372b87eaa1e3c1d9d4ce, ``6_final.v``
4fa5bfcf66794e0f74eeebac8c2a0f7b). Its GDS differs from run 20's only in
the dates of its library and structure records: the two files hold
10,647,008 records each, equal record by record with those dates left
out.

Release 1.0
===========

``signoff run signoff/bps.toml --record``::

    SIGNOFF PASS bps: 27 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, faults, record

Setup +17.237 ps, hold +4.227 ps, 52.98 mW and 9,725.5 um^2 of cells,
equal to runs 14, 16 and 18, and its rows in ``runs/signoff.csv`` were
written unchanged. Every own check passed: floorplan, SLVT 8.74% of 68,750
cells, stage spread 82.1 ps, 24 loads at most on 5,022 search registers,
the clock tree, scan shift (1,258 shift cycles) and the four-state reset
check. The detailed route reported 22,686 violations after its first
iteration and 0 at the end, and the ECO stage 59 and then 0, as in runs 14
and 18.

Release 1.1
===========

The flag ECO's detailed route reported 606, 103, 87 and 0 violations, as in
run 18. ``signoff run signoff/bps_flag.toml --record``::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS bps_flag: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record

Setup +17.228 ps, hold +4.244 ps, 53.00 mW, 9,729 um^2 of cells and a
patched synthesis of 64,758 cells, equal to run 18, and its rows were
written unchanged. Every own check passed: floorplan, SLVT 8.74% of 68,776
cells, stage spread 81.9 ps, 24 loads at most on 5,024 search registers,
the clock tree, scan shift (1,259 shift cycles) and the four-state reset
check on the patched RTL. ``make handoff`` wrote release 1.1's views into
``build/handoff-1.1`` and every hand-off check passed: abstract (218 pins), netlists
(68,781 cells), constraints, and the timing models within 2 ps of the
bare block at both corners, with the earliest ``clk`` to ``rsp_valid``
delay at 484.5 ps slow and 298.6 ps fast, as the integration notes,
section 1.3, give.

Release 2.0
===========

The grade's ECO stage read sign-off's extraction of the routed database,
which gave -8.85 ps, and resized one buffer, as in run 20. Its summary
equals run 20's line for line::

    Figure                           Before        After
    setup slack, slow (ps)            -8.85         7.08
    hold slack, fast (ps)              2.08         2.07
    clock pin slew, typ (ps)          39.10        39.10
    cells resized                         1
    nets rerouted                         2
    resized place7908 BUFx5_ASAP7_75t_SL

``signoff run signoff/bps_1200.toml --record``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 567 s
    PASS  drc          3 of 3 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bps_1200: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record

Setup +6.188 ps (func, SS), hold +2.723 ps (FF), 56.88 mW, 9,604.8 um^2 of
cells and 64,709 synthesized cells, equal to run 20, and its rows in
``runs/signoff.csv`` were written unchanged. Every own check passed:
floorplan, SLVT 20.79% of 67,330 cells, stage spread 88.6 ps against the
124 ps window, 24 loads at most on 5,024 search registers, scan shift
(1,263 shift cycles) and the four-state reset check on the grade's RTL.
The clock tree check, in ps with the SRAM clock pins counted::

    Corner  Registers  SRAMs       Mean   Mean all    Minimum    Maximum  Insertion       Skew  Mean window
    ------  ---------  -----  ---------  ---------  ---------  ---------  ---------  ---------  ---------------
    slow         9972      5      281.8      281.8      232.8      303.6      325.3       70.8  300 +- 25
    fast         9972      5      186.7      186.7      150.6      212.2      227.6       61.7  180 +- 25
    limit                                                                    <= 350      <= 80

``make grade-handoff`` wrote the grade's views into ``build/handoff-grade``
and every hand-off check passed: abstract (218 pins), netlists (67,335
cells), constraints (slow setup 6.188 ps, fast hold 2.723 ps), and the
timing models within 2 ps of the bare block at both corners. Its LEF, both
Liberty views per corner and its netlist have run 20's MD5 sums, and the
LEF is byte for byte release 1.1's from this run's own hand-off. ``make
grade-proof`` passed for both changed modules.

Release run
===========

``signoff run signoff/bps_1200.toml --release -j 8`` in the same clone,
after the run, on the same database, with the ``runs/signoff.csv`` that
the run had written (equal to the one in the repository)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS bps_1200: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults

Not run in this record: a repeat of any release at another thread count,
and the ``--release`` runs of releases 1.0 and 1.1 (runs 14 and 18 hold
them, and this run's databases have those runs' MD5 sums).

