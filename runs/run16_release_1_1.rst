.. ===========================================================================
.. run16_release_1_1.rst : clean-checkout build of releases 1.0 and 1.1
.. ===========================================================================

==============================================
Run 16: releases 1.0 and 1.1 from a clean clone
==============================================

Run 16 builds both releases in a clean clone with its own empty build
folder, with eight threads. It ran in three steps, because the release 1.1
ECO was still being written when the flow had to start:

==========================  ==========  ===========================================
Step                        Commit      Command
==========================  ==========  ===========================================
flow to GDS                 e48dcd8     ``make finish``
release 1.0                 232215f     ``make signoff-1.0 SIGNOFF_ARGS=--record``
release 1.1                 03af821     ``make signoff-1.1 SIGNOFF_ARGS=--record``
==========================  ==========  ===========================================

``make signoff`` is these two halves in sequence. Between e48dcd8 and
03af821 no file that the flow to GDS reads changed (RTL, constraints,
flow settings and hooks), and the second step found the flow's results up
to date and started at the ECO stage. The first flag ECO of the third step
ran at commit 4a69107 and is described below; it was stopped and the
third step run again at 03af821.

The flow's detailed route was suspended for 29 minutes while run 15's
second attempt held the memory, and then resumed.

Release 1.0
===========

The flow repeated run 14 at every step: 22,686 violations after the first
detailed-route iteration, 59 after the ECO's first, and the same MD5 sums
of the final database::

    0e73570793f3005bcbcd55818a237ba6  6_final.def
    95fd65b89133bf2c78623add05682406  6_final.v

``signoff run signoff/bps.toml --record`` gave::

    SIGNOFF PASS bps: 28 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record

with setup +17.2 ps, hold +4.2 ps, IR drop 2.35% and 52.98 mW, equal to
run 14's, and ``runs/signoff.csv`` was rewritten with the same rows. Every
own check passed (``own checks passed``), with the clock tree at 329.5 ps
of insertion and 62.6 ps of skew at the slow corner.

Release 1.1, first ECO
======================

The first flag ECO built each flag's next state as one AO221 behind the
real adder's out-of-range inverter and an inverter of the imaginary
in-range net (commit 4a69107). It routed clean (578, 89, 87, 0 violations)
but read, with its own extraction::

    setup slack, slow (ps)            17.24       -27.59
    setup TNS, slow (ps)               0.00       -41.18

    accumulator.saturated_q[1]$_DFFE_PP_/D   slack -27.6
      32.9 1041.3 v _084631_/Y (AND2x2_ASAP7_75t_SL)
      38.3 1079.6 ^ flag_imag_out/Y (INVx1_ASAP7_75t_L)
      56.9 1136.6 ^ flag_next1/Y (AO221x1_ASAP7_75t_L)

The imaginary adder's in-range net is its latest signal, and the inverter
and AO221x1 behind it took 95 ps against about 60 ps for the word
register's own two gates. The placement estimate had read +54 ps, since it
gave every net global-route parasitics. The run was stopped before its
sign-off, and the script went back to run 15's third attempt, whose gates
had passed every sign-off check (commit 03af821).

Release 1.1
===========

The third step, run again at 03af821, took 43 minutes. The patched
synthesis (``make eco-synth``) gave 64,758 cells, the reference of the
equivalence check only. ``eco/find_nets.py`` found the same nets as in run
15, and the ECO script repeated run 15's third attempt exactly: the same
placement, 583, 104, 87 and 0 routing violations, and a final DEF and
netlist with the same MD5 sums as that attempt's::

    cf239a9ff2d11a8a30778801deb91fe6  6_final.def
    6d6bde5b10c6d978067fc5f3891b54a6  6_final.v

Its summary::

    Figure                           Before        After
    setup slack, slow (ps)            17.24         1.52
    hold slack, fast (ps)              4.23         4.24
    cells added                          26
    start cells resized                   0
    start cells moved                     0
    start cells removed                   0
    nets rerouted                        61

The 26 cells are 4 SDFHx1, 4 AO21x1, 4 INVx1, 3 NOR2x1, 2 AND2x2, 2 AND5x1,
2 AO21x2, 2 AOI22x1, 1 AO22x1, 1 NAND2x1 and 1 NAND2x2. The four registers
joined the scan chains just ahead of ``acc_wdata[247]`` (both flags),
``pending_tag[0][15]`` and ``active_tag[15]``, and took the clock leaves
of those registers: the word register's ``clknet_leaf_22`` and the free
clock's leaves 10 and 53. Repair found
no setup miss; it listed one hold endpoint, ``egress.entry_word0[34]``, at
+0.3 ps, inside its 2 ps margin, then ended at +4.2 ps with no buffer added
once its figures were updated; sign-off reads +4.2 ps of hold as well. The script counts 61 nets
routed again (every net that a new pin joined), and sign-off's frozen
check counts 110 nets whose wires changed, since the router also moved
neighbours' wires.

``signoff run signoff/bps_flag.toml --record`` gave::

    PASS  frozen       7 of 7 items passed, 187 s
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bps_flag: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record

The goals read 26 cells added (at most 52) and none moved, removed or
resized; frozen found no change of ports, pins, pin order, outline,
placement or clock tree beyond the four listed registers. Mutants killed
29 of 30 and 19 of 20, the survivors being release 1.0's two. Every own
check passed (``own checks passed``): floorplan, SLVT 8.74% of 68,776
cells, stage spread 81.9 ps, 24 loads at most on 5,024 search registers,
the clock tree at both corners, scan shift through all eight chains (1,242
to 1,243 flops, 1,259 shift cycles) and the four-state reset check on the
patched RTL.

=============================  ==============  ==============
Figure                         Release 1.0     Release 1.1
=============================  ==============  ==============
setup slack (func, SS)         +17.2 ps        +1.5 ps
hold slack (FF)                +4.2 ps         +4.2 ps
clock slew (TT)                32.4 ps         36.7 ps
insertion, skew (slow)         329.5, 62.6 ps  329.6, 62.6 ps
insertion, skew (fast)         225.8, 53.5 ps  225.8, 53.5 ps
mean insertion (slow, fast)    277.6, 182.2    277.8, 182.4
port skew (SS)                 29.2 ps         29.1 ps
static IR drop (VSS, VDD)      2.35%, 1.44%    2.39%, 1.44%
power in the workload          52.98 mW        53.01 mW
cells after routing            68,750          68,776
cell area                      9,725.5 um^2    9,729.0 um^2
=============================  ==============  ==============

The worst setup path is the word register's through the real adder's
in-range XNOR, which the flag's NAND2x2 now also loads (run 15 record).

Hand-off and release run
========================

``make handoff HANDOFF_RESULTS=build/bps/results/asap7/bps/flag`` wrote
every view and every check passed::

    handoff_check: PASS (abstract: 218 pins in 208.012 x 149.8 um,
                   38 supply straps, obstructions on M1, M2, M3, M4, M5, M6, M7)
    handoff_check: PASS (netlists: bps.v 68781 cells, bps_lvs.v 171483
                   with 102702 physical-only)
    handoff_check: PASS (constraints: ... slow setup 1.523, slow hold
                   26.443, fast setup 178.784, fast hold 4.244 ps)
    handoff_check: PASS (model_compare: the model within 2 ps of the block
                   timed without driver and derates, at both corners)

The LEF is byte for byte release 1.0's; the other views changed as the
integration notes, section 1.4, give. ``make handoff-tables RUN=run16``
wrote the stage slack table (spread 81.9 ps) and the clone list (24 loads
at most).

``signoff run signoff/bps_flag.toml --release -j 8`` on the same database,
at commit 5645a5f with release 1.1's rows recorded in ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bps_flag: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults

Not run: ``make signoff`` as one command from a single commit (the three
steps above), and a repeat of the flag ECO at another thread count.
