.. ===========================================================================
.. run20_grade_route.rst : the 1.2 GHz grade from RTL to sign-off
.. ===========================================================================

=====================================================
Run 20: the 1.2 GHz grade from RTL to sign-off
=====================================================

Run 20 built the grade from its synthesis to GDS with the three RTL
patches, the threshold-voltage plan with tree 1 in RVT, and the channel
straps, from commit b9265c2's flow inputs. Its synthesis read the front
end's patch just before the assertion ``counter_flags_match`` was written
out byte by byte, which synthesis does not read; the later commits change
proofs, checks and documents. It ran in the development
build folder, at 7 threads, stage by stage: ``make grade-grt``, then
``make grade-finish``, then ``make signoff-2.0``, which runs the grade's
ECO stage, sign-off with ``--record``, the own checks, the hand-off views
and the proofs. It is not the clean-checkout ``make signoff`` of the
release.

Flow
====

Synthesis gave 64,682 cells with 9,972 flops, both reset registers
present. The plan made 44,827 RVT cells LVT, returned 8,937 cells of
tree 1's cones to RVT, and made 7,467 cells SLVT, 23.9% of the cells. The
table gives the worst slack of each endpoint group at the slow corner,
from ``scripts/placed_timing.tcl`` (parasitics estimated from placement,
the tree's wires on M5), at global placement (GP), detailed placement
(DP), after the tree and its repair (CTS) and after global route (GRT).

=============================  ======  ======  ======  ======
Group (ps)                     GP      DP      CTS     GRT
=============================  ======  ======  ======  ======
accumulator word register      27.7    29.6    15.6    26.2
accumulator                    42.5    44.9    29.7    42.0
front end                      98.3    96.0    25.7    25.6
pair aligner                   57.8    55.0    35.6    35.6
search lanes                   67.1    66.7    16.3    35.8
best pair                      115.4   118.7   105.2   105.2
egress, ``rsp_ready``          33.1    33.3    13.9    16.1
east outputs, ``rsp_valid``    145.1   145.2   160.4   161.7
=============================  ======  ======  ======  ======

The accumulator and the front end, which run 19 left 37 and 34 ps short
after the tree, now have 16 and 26 ps. The search stages spread 63.7 ps
at detailed placement and 34.4 to 91.3 ps (56.9 ps) at global route,
inside the 124 ps window. ``egress_reset_q`` was placed at (159.4, 119.9)
um, between the die centre and the egress.

The tree's repair added 2,162 hold buffers at the fast corner for 1,148
endpoints under the 10 ps margin (441 at SRAM inputs, 404 scan inputs, 209
ports, 94 registers), and left 5, each above 9.4 ps. Global route added 15
more. The route had no overflow (M2 at 40.5%), and its repair left the
flow's worst slack at +11.6 ps. The detailed route took 55 minutes and
25.4 GB at its peak, and ended with 0 violations and 484 mm of wire.

The flow's own extraction after the route read -8.85 ps at one endpoint,
``accumulator.s1_operand_i_q[1]``, behind the vector register's operand
select. Sign-off's extraction read the same. The ECO stage resized one
cell and rerouted two nets.

ECO stage
=========

The ECO stage read sign-off's own extraction of the routed database and
repaired to 5 ps of setup and 2 ps of hold margin. Its summary
(``eco_summary.txt``)::

    Figure                           Before        After
    setup slack, slow (ps)            -8.85         7.08
    hold slack, fast (ps)              2.08         2.07
    clock pin slew, typ (ps)          39.10        39.10
    cells resized                         1
    nets rerouted                         2
    resized place7908 BUFx5_ASAP7_75t_SL

The incremental route took four passes over the die, about 25 minutes at
26 GB.

Sign-off
========

``signoff run signoff/bps_1200.toml --record`` on the ECO's database gave
the verdict below, and wrote the grade's rows of ``runs/signoff.csv``::

    figures: bench_vector_cycles=528 synth_cells=64709 die_area_um2=31160 core_area_um2=29682
      cell_area_um2=9604.8 wire_length_um=4.8421e+05 power_mw=56.88 period_ns=0.833
      setup_slack_ns=0.006188 hold_slack_ns=0.002723 timed_endpoints=42324 exceptions=2
    SIGNOFF PASS bps_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives the grade's main figures beside release 1.1's (run 18).

==================================  ==================  ==================
Figure                              Release 1.1         Grade
==================================  ==================  ==================
period                              888 ps              833 ps
setup slack (func, SS)              +17.2 ps            +6.2 ps
hold slack (FF)                     +4.2 ps             +2.7 ps
clock slew at TT                    35.6 ps             39.1 ps
IR drop, VSS and VDD                2.39%, 1.44%        0.65%, 0.65%
power in the workload               53.0 mW             56.9 mW
cells placed                        68,776              67,330
standard-cell area                  9,729 um2           9,605 um2
wire                                490 mm              484 mm
==================================  ==================  ==================

The worst setup path is ``accumulator.s0_i_q[1]`` to
``accumulator.s1_operand_i_q[1]``, the vector register's operand select.
The worst hold is at the fast corner, at a scan input of the word
register. Every output has at least 161.6 ps of setup slack at the slow
corner (the worst is ``scan_out[7]``), so ``rsp_valid`` meets the east
budget that finding G2 feared it would miss. Port-register skew is
24.8 ps against 41.7 ps.

Own checks
==========

``make grade-own-checks`` with sign-off's parasitics passed every check:
floorplan (final database), SLVT 20.79% of 67,330 cells, stage spread
88.6 ps (align 23.8, normalize 30.1, tree 1 51.3, tree 2 62.1, final add
112.4 ps) against 124 ps, register fanout 24 at most over 5,024 search
registers, scan shift through all eight chains, and the four-state reset
check on the grade's RTL. The clock tree check read the figures below,
SRAM clock pins counted.

======  ==========  ========  =====  =====================
Corner  Insertion   Skew      Mean   Mean window
======  ==========  ========  =====  =====================
slow    325.3 ps    70.8 ps   281.8  300 +- 25
fast    227.6 ps    61.7 ps   186.7  180 +- 25
======  ==========  ========  =====  =====================

``scripts/compare_lef.py`` passed the grade's hand-off LEF against release
1.1's (run 18): outline, 218 pins in the same order, and every signal and
supply pin shape equal. ``make grade-proof`` passed for the front end and
the accumulator.

``signoff run signoff/bps_1200.toml --release`` on the same database, with
the rows just recorded, gave::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS bps_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Checks seen to fail
===================

Each check that this release adds was run once on a bad input, outside the
project, and failed as it should.

================================  =========================================================
Check                             Bad input and result
================================  =========================================================
``make grade-reset-copy``         run 19's first netlist, with the reset registers merged:
                                  "no register reset_q"
``grade/vt_plan.tcl``             a plan limit of 10% on the grade's floorplan: FLW-0942,
                                  "SLVT share 23.89% is over the plan's 10%"
``scripts/compare_lef.py``        release 1.1's LEF with one pin moved by one M4 track, with
                                  two PIN blocks swapped, and with a VDD rectangle removed:
                                  FAIL on the pin, the pin order and the supply pin
``make grade-proof``              a byte flag taken from bit 0 only (counterexample at step
                                  5), and a hit select decoded from the S4 slot (step 1)
hand-off model check              an earliest ``rsp_valid`` delay 5 ps late in the slow
                                  early library: ``model_compare`` fails on it
================================  =========================================================

Release 1.0 unchanged
=====================

The grade changed four files that release 1.0 also reads: the constraints
(the period from ``BPS_FUNC_PERIOD``), the floorplan (the core size from
``BPS_CORE_SIZE``), the pin script (the pin table from ``BPS_PIN_TABLE``)
and the power grid (the SRAM halo with ``BPS_CHANNEL_STRAPS``), each behind
a variable that only the grade sets. ``make place WORK=build/bps-check
NUM_CORES=8`` at commit 8f8744f built release 1.0 through detailed
placement, and every stage database has the checksum of run 18's (the
flow's log, first 20 hex digits of the SHA-1):

=======================  ======================  ======================
Stage                    Run 18                  Commit 8f8744f
=======================  ======================  ======================
1_synth                  a00c42be6d2a3622961c    a00c42be6d2a3622961c
2_1_floorplan            a0ee585d1e3d3a818cd5    a0ee585d1e3d3a818cd5
2_4_floorplan_pdn        bf276c0ad17aa5f47015    bf276c0ad17aa5f47015
3_1_place_gp_skip_io     ee42ba038938d574364e    ee42ba038938d574364e
3_2_place_iop            329192f9ca8fdb298b14    329192f9ca8fdb298b14
3_3_place_gp             98a2a575bee482c7a0f9    98a2a575bee482c7a0f9
3_4_place_resized        f56ad527dc00402418fd    f56ad527dc00402418fd
3_5_place_dp             de447c63fd5615e97ab0    de447c63fd5615e97ab0
=======================  ======================  ======================

The later stages of release 1.0 read none of the changed files but the
constraints, whose period is unchanged when the variable is unset.

Not run in this record: the clean-checkout ``make signoff`` of all three
releases, which also rebuilds release 1.0 to its final MD5 sums.
