.. ===========================================================================
.. run01_trial_lanes4.rst : first synthesis and placement at four lanes
.. ===========================================================================

====================================================
Run 01: first synthesis and placement, LANES = 4
====================================================

The first full-size run took the RTL at LANES = 4 through the flow's
synthesis, the project's floorplan, power grid and pin hooks, scan flop swap,
global placement with chain stitching, and detailed placement. Its purpose
was the cell count that sets LANES, and a first look at placed timing.

Cell count
==========

The flow's synthesis report (``synth_stat.txt``) gave 69,912 cells and
15,604 um2, of which 5,706 were buffers and tie cells, 9,205 flip-flops,
25 clock gates and the five SRAMs. The same RTL at LANES = 3 gave 63,809
cells with 4,950 buffers and ties. Without buffers and ties that is 64,206
cells at four lanes and 58,859 at three, so LANES was set to 3.

Placed timing
=============

The flow's own report after detailed placement read::

    wns max -27.86
    tns max -3699.68
    Endpoint: accumulator.bank0_q[20][30]$_DFFE_PP_   (from scan_en, SE pin)

Every one of the worst paths started at ``scan_en``, which the flow left free
and timed against the functional 380 ps budget while it fans out to all
9,230 scan-enable and clock-gate test pins. In operation ``scan_en`` is a
constant, and sign-off times it in shift mode at 10 ns. With sign-off's case
analysis in the functional mode (``scripts/placed_timing.tcl``, estimated
placement parasitics, slow corner), the same database read::

    tns max -130.90
    wns max -27.16
    egress.count[1]$_SDFF_PP0_/D          -27.16   (from rsp_ready, 470 ps outside)
    accumulator.s2_real_sum_q[22]$_DFF_P_  -13.50
    accumulator.acc_wdata[132]$_DFFE_PP_    -4.58

Fixes that followed
===================

- The egress count and credit updates now use ``rsp_ready`` only as the
  select between counts formed ahead of it.
- The flow drops only the setup check from ``scan_en``, in its own merged
  mode, so repair no longer works on a path that sign-off does not time at
  888 ps. Its hold check stays.
- LANES = 3 from the cell count.

Not checked in this run: clock tree, routing, hold at the fast corner, and
every sign-off check beyond lock, design and bench.
