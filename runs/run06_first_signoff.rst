.. ===========================================================================
.. run06_first_signoff.rst : first routed database and whole sign-off
.. ===========================================================================

=====================================================
Run 06: first routed database and whole sign-off
=====================================================

Run 06 was ``make signoff`` on a clean checkout of commit 2050466, which
holds the re-cut RTL of run 04 (commit 5f7dd52 and later), the pins on
their tracks from run 05, and the sign-off views under ``build/bps``. It
built the block to GDS in 1 h 35 min on 8 threads and ran the whole
sign-off and every own check. It is the first run with a routed database.

Flow
====

The figures below are the flow's own, from its logs and reports.

==================================  ==========================================
Step                                Result
==================================  ==========================================
synthesis                           64,738 cells (sign-off ``synth_cells``)
clock tree, repair after the tree   WNS -1.5 ps, 3,524 hold buffers
global route                        no overflow, 603,583 um, WNS -9.94 ps, TNS -13.89 ps
detailed route                      22,718, 3,241, 2,366 ... 0 violations, 50 min 35 s, 26.3 GB
==================================  ==========================================

Sign-off
========

The verdict was ``SIGNOFF FAIL``, with 24 checks passed::

    FAIL  structure  fail constant_output: rsp_data[2]
    FAIL  electrical fail port_buffers: 6 ports meet logic with no buffer or
                     pad between: scan_out[0], scan_out[1], ...
    FAIL  slack      fail setup/func/SS: -0.010495 ns, search.normalizer.
                     power_scaled[48] to search.g_lane[2].lane_unit.
                     factor_row[32]; 15 of 21101 endpoints miss
    FAIL  rtl        fail registers: 56 of 10149 registers' next states
                     differ from the RTL: search.g_lane[0].lane_unit.
                     metric_carry[0], search.g_lane[0].lane_unit.metric_sum[10] ...
    ERROR record     runs/signoff.csv has no row for bps
    PASS  drc        0 violations (24,876 markers in 16 rules that stock
                     blocks break too, not judged)
    PASS  ir         1.15% (8.0 mV)
    PASS  clocks     clock_latency 0.332 ns, clock_skew 0.076 ns, port skew 0.026 ns

Equivalence, LVS, gate-level simulation, crossings, mutants, coverage, the
power grid and routing passed. Hold is met at every corner (1.4 ps at FF).
Antenna was not judged, because the kit has no antenna rules.

Own checks
==========

On ``6_final.odb`` with sign-off's extracted parasitics (``SS.spef``,
``FF.spef``), run after the sign-off::

    stage_slack: FAIL (spread 202.0 ps, over the limit of 133 ps)
        align 191.5, normalize -10.5, tree 1 81.9, tree 2 38.8,
        final add 35.2, best 26.6
    clock_tree: slow: mean 332.2, insertion 406.3, skew 118.6 (SRAMs counted)
                fast: mean 196.0, insertion 248.7, skew 67.8
    register_fanout: FAIL (2 of 5065 registers over 24 loads, most 26)
    slvt_share: PASS (SLVT 6.17% of 72857 cells, limit 32%)
    scan_shift: PASS (1264 shift cycles)

The floorplan check could not run on the routed database (the Python
binding has no ``dbWire.getShapes``), so it failed.

Diagnosis and fixes
===================

The align stage carried only the pair aligner's multiplexer and the column
decode, 191 ps lighter than the operand stage. The shift by e and the
saturation moved ahead of the aligner's register (commit b0f1188), with the
block exponent copies held in the normalizer, where they are loaded one
cycle before the first correlation entry arrives. The scaled noise got one
copy per lane for the fanout.

The clock tree was 8 levels deep to the gated registers, with a
BUFx2-driven port ahead of it (76 ps at the port). Rebuilding this run's
placement with SLVT buffers and clock gates, a buffer beside each SRAM
clock pin and clusters of 24 gave the figures below (trials without the
repair after the tree, estimated parasitics).

===============================  =========  =====  =====
Tree                             Insertion  Skew   Mean
===============================  =========  =====  =====
run 06 as built                  435.3      100.5  362.0
SLVT buffers and clock gates     376.9      79.3   314.3
and a buffer per SRAM pin        367.3      64.0   313.2
and clusters of 24 within 80 um  366.2      55.9   312.6
===============================  =========  =====  =====

A root buffer beside the clock pin was also tried, and raised the mean to
373.3 ps, so it was dropped.

The ``scan_out`` ports were driven straight from the last flop of each
chain, because the flow buffers no port that a tie cell drives. The chain
stitch now adds a port buffer. ``rsp_data[2]`` is zero in every response
type and is listed under ``[[allow]]`` with that reason. The floorplan
check now decodes the routed wires and traces each chain through hold and
port buffers.

Left open
=========

The ``rtl`` check's 56 differing registers all lie in tree 2's low-bit
adder (``metric_sum[17:1]`` and ``metric_carry[0]`` of each lane), and
three ``partial_sum[139]`` points were undecided. Equivalence between the
synthesized and the final netlist passed, and so did the gate-level
simulation of every bench run. The cause was not found in this run.
