.. ===========================================================================
.. release_notes.rst : Ozona-BPS release 1.0 notes
.. ===========================================================================

=============================
Ozona-BPS release 1.0 notes
=============================

Release 1.0 of Ozona-BPS is the flat ASAP7 hard macro of the beam-pair
selector at 1.125 GHz, with LANES = 3, five SRAMs, its clock tree and its
power grid up to M7. The release is commit bef6e41 of the project's
repository. The views are written by ``make handoff`` from the database of
run 14, a ``make signoff`` from a clean checkout of commit a72abe2, which
gave SIGNOFF PASS. Commit bef6e41 differs from a72abe2 only in documents
and run records. The final database is identified by the MD5 sums of its
DEF and netlist, given in section 4.

1 Contents
==========

The release holds the views and documents listed below. The views are
described, with their limits, in the Ozona-BPS integration notes, section 1.

==================  ======================================================
Item                Content
==================  ======================================================
``bps.gds``         layout of the block
``bps.lef``         abstract, pins inside the outline, M1 to M7 obstructed
``bps.v``           final netlist without physical-only cells
``bps_lvs.v``       final netlist with fill, taps, decaps and supplies
``bps_slow.spef``   parasitics for the slow corner
``bps_fast.spef``   parasitics for the fast corner, with the same rules
``bps_func.sdc``    standalone constraints, functional mode
``bps_shift.sdc``   standalone constraints, scan shift mode
``bps_slow.lib``    timing model at SS, functional mode
``bps_fast.lib``    timing model at FF, functional mode
documents           specification, port interface, integration notes,
                    per-stage slack table, clone list, design review
sources             RTL, reference model, testbench and cases, flow
                    settings and hooks, constraints, own checks
==================  ======================================================

2 What was run
==============

The runs behind the release are listed below. Each is recorded in
``runs/``.

==========================================  =====================================================
Run                                         Result
==========================================  =====================================================
``make signoff`` on a clean checkout of     flow to GDS with eight threads, ECO stage, sign-off
a72abe2 (run 14)                            with ``--record``: SIGNOFF PASS, 28 checks passed,
                                            6 not applicable, ``signoff/pending`` empty
own checks of that run                      scan shift, four-state reset, SLVT share, stage
                                            slack, register fanout and clone list, clock tree
                                            at both corners, floorplan: every one passes
``signoff run signoff/bps.toml --release``  SIGNOFF PASS, 29 checks passed (the record
on run 14's database at bd0e13a             compared too), 5 not applicable
``make handoff`` on run 14's database       every view written, and each view's check passes
``make handoff-tables RUN=run14``           per-stage slack table and clone list
``make ci`` on a clean clone of the tagged  passes: 15 of 15 model self-checks, sign-off's lock,
commit, with an empty home folder           design, bench, coverage and mutant groups, flow to
                                            global placement, floorplan check, early sign-off
==========================================  =====================================================

The main figures of run 14 are given below. Each is sign-off's, with its
own extraction, except the clock figures, which come from the project's
clock tree check on the same parasitics.

======================================  ======================  ==============================
Figure                                  Limit                   Run 14
======================================  ======================  ==============================
setup slack, worst mode and corner      at least 0              +17.2 ps (func, SS)
hold slack, worst mode and corner       at least 0              +4.2 ps (FF, func and shift)
clock slew                              at most 60 ps           32.4 ps (TT)
clock insertion, skew, slow             350 ps, 80 ps           329.5 ps, 62.6 ps
clock insertion, skew, fast             350 ps, 80 ps           225.8 ps, 53.5 ps
mean insertion, slow and fast           300 +- 25, 180 +- 25    277.6 ps, 182.2 ps
static IR drop                          at most 3% per rail     2.35% (VSS), 1.44% (VDD)
power in the workload                   reported                53.0 mW (TT)
cells after routing                     about 50,000            68,750 (LANES = 3)
die                                     30,860 to 31,480 um^2   208.01 x 149.80 um, 31,160 um^2
judged DRC violations, LVS              none, pass              0, pass
======================================  ======================  ==============================

3 What was not run, and known limits
====================================

The items below were not run, were estimated, or hold a known weakness.
None of them fails a target.

* Antenna rules are not judged, because the ASAP7 kit has none.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the SRAMs are black boxes taken
  as their LEF pins. The flow's own LVS target was not used.
* Sign-off's DRC deck runs on a sample of the die's windows (63 of 315 in
  a run). The default draw and the draws of seeds 2 and 3 all passed on the release database, and their overlap was not counted.
* The register comparison compares only with ``scan_en`` at 0 and leaves
  the scan outputs out. Four of its 31,037 compare points rest on 20,000
  random cycles, not on a proof.
* Two mutants of sign-off's draw survive (96.7% killed, above the limit).
  The run 13 record gives why no port input reaches them. The second rests
  on a limit of two open contexts that was not proved on the whole block.
* The SRAMs have typical timing views only, so paths that touch them are
  estimates at the slow and fast corners. Their power, and so the IR drop,
  comes from Liberty and the macro power that the sign-off configuration
  states.
* Power activity comes from a simulation without cell delays, so glitch
  power is left out. IR drop is static, with ideal supplies on the M7 pins.
  The drop in the top's M8 and M9 grid is the top's.
* The platform has one extraction rule set, so the slow and fast SPEF hold
  the same parasitics.
* The timing models cover the functional mode only and carry the latest
  clock-to-output delay as the earliest, so hold at a receiver of the
  block's outputs must be checked in flat timing (integration notes,
  section 1.3).
* Between the SRAM rows, four 43 um stretches of the outermost rail are fed
  only from their ends, and the worst IR drop point of each rail is a clock
  buffer on one of them. The grid was not changed.
* At the slow corner the mean clock insertion lies 2.6 ps inside the
  lower edge of its window.
* The RTL assertion ``credit_bound`` of the egress can fire before the
  first reset in a simulation that starts from a random state, because its
  disable term is the registered reset. The testbench starts the RTL from
  reset.

4 Release database
==================

The final database of release 1.0 is run 14's ECO database. Its final DEF
and netlist have the MD5 sums below, and a rebuild is compared by them.
``make signoff`` rebuilds it from a clean checkout of commit bef6e41 with
eight threads, its default. The flow repeats exactly only at a fixed thread
count, and eight is the count of every run that gave these sums.

==================  ================================
File                MD5
==================  ================================
``6_final.def``     0e73570793f3005bcbcd55818a237ba6
``6_final.v``       95fd65b89133bf2c78623add05682406
==================  ================================
