.. ===========================================================================
.. run02_place_lanes3.rst : placement at three lanes
.. ===========================================================================

=========================================
Run 02: placement at LANES = 3
=========================================

The RTL at LANES = 3, with the egress count reworked after run 01, went
through synthesis, floorplan and placement with the same hooks as run 01.
The flow still timed ``scan_en`` against the functional budget in this run,
so its own report differs from sign-off's view.

Figures
=======

The flow's synthesis gave 63,809 cells, 58,859 without buffers and tie
cells. The floorplan hook sized the core at 202.12 x 143.91 um (1.405:1) on
a die of 206.18 x 148.18 um, and the floorplan check passed every item at
54.0% utilization. Detailed placement ended at 66,290 standard cells of
8,893 um2, 54.4% utilization with the SRAMs.

Timing with sign-off's functional case analysis (``scripts/placed_timing.tcl``,
estimated parasitics, ideal clock, slow corner)::

    tns max -2.92
    wns max -0.67
    accumulator.acc_wdata[149]$_DFFE_PP_/D   -0.67   (from accumulator.s4_meta_q[11])
    search.g_lane[0].lane_unit.metric[34]/D    0.87

The worst path is the accumulator's 34-bit add and saturation into the word
register, behind a 28-load buffer tree on the slot select.

Own checks
==========

The SLVT share was 6.03% of 62,437 cells (taps left out), against 32%.

The per-stage slack table of the search pipeline failed::

    Cycle  Stage      Slack  Above worst
    3      align      155.2        154.4
    4      normalize   72.1         71.2
    5      tree 1      70.4         69.5
    6      tree 2     316.3        315.5
    7      final add    0.9          0.0
    8      best        60.4         59.5
    stage_slack: FAIL (spread 315.5 ps, over the limit of 133 ps)

Register fanout, counted through buffers to cell inputs, failed with 187 of
4,052 search-pipeline registers over 24 loads, the most 1,537. Synthesis
merged the planned copies: the lanes' exponent copies into one register per
lane, the normalizer's 32 shift copies and the exponent into one, and the
aligner's four select copies into one. The context store's search-context
select drives 1,025 loads.

The floorplan check, run on this database after the check gained its supply
item, found 6,604 cells added by timing-driven placement with no supply
connection. The scan hook now runs ``global_connect`` after stitching, and the
clock-tree hook after repair.

Fixes that followed
===================

- The search pipeline is re-cut so that tree 2 takes the low part of the
  final add, and the planned copies are kept apart in synthesis.
- The flow drops the setup check from ``scan_en`` in its merged mode.

Not checked: clock tree, routing, hold repair, and every sign-off check
beyond lock, design, bench, mutants, coverage and the early run, which
passed on this database.
