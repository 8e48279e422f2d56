.. ===========================================================================
.. release_notes_1_1.rst : Ozona-BPS release 1.1 notes
.. ===========================================================================

=============================
Ozona-BPS release 1.1 notes
=============================

Release 1.1 of Ozona-BPS adds the saturation flag to the first selection
word: bit 34 is set when any of the user's sums saturated, so that the
scheduler can raise ``SHIFT`` for that user's next SRS period (Ozona-BPS
port interface, sections 4.1 and 5.1). It is made as an all-layer
functional ECO on release 1.0's signed-off database (specification,
section 17). Ports, pins, outline, the placement of every cell of release
1.0 and its clock tree are unchanged; four registers and 22 gates are
added. Release 1.0 (commit bef6e41) stays as it was and is still rebuilt
by ``make signoff``.

1 Changes at the ports
======================

=================  ============================================================
Item               Release 1.1
=================  ============================================================
type 8, bit 34     ``saturated``: 1 if any addition into any of the user's
                   1,024 sums saturated, the first vector included; zero in
                   release 1.0
type 8, 63:35      zero, as before
everything else    as in release 1.0: the second word, read responses,
                   credits, the 737-cycle port latency, the 8-cycle search
                   latency, the rate of one vector per 528 cycles and ``ID``
=================  ============================================================

A reset drops every user in flight with its flag, and a malformed packet
changes no flag. ``ID`` reads as in release 1.0, so a host cannot tell the
releases apart from the block itself.

2 Views
=======

The views are written by ``make handoff`` from release 1.1's database, as
for release 1.0, and are listed in the Ozona-BPS integration notes,
section 1. Section 1.4 there gives which views changed.

3 What was run
==============

The runs behind the release are recorded in ``runs/``. Run 15 developed
the ECO on release 1.0's database, run 16 built both releases in a clean
clone in three steps, and run 17 moved the ECO's register taps off the
critical nets. Run 18 is one ``make signoff SIGNOFF_ARGS=--record`` of
commit 76be49b in a clean clone with an empty build folder, and is the
release run. Release 1.1's sources are those of commit 76be49b.

==========================================  =====================================================
Run                                         Result
==========================================  =====================================================
``make signoff`` in a clean clone           release 1.0's database rebuilt to its MD5 sums;
(run 18), release 1.0 half                  SIGNOFF PASS, 28 checks passed; own checks pass
the same command, release 1.1 half          SIGNOFF PASS, 29 checks passed, 5 not applicable;
                                            database equal to run 17's by its MD5 sums
own checks of release 1.1's database        floorplan, SLVT share, stage slack, register fanout
                                            and clone list, clock tree, scan shift, four-state
                                            reset: every one passes
``signoff run --release`` on release 1.1's  SIGNOFF PASS, 30 checks passed (record compared)
configuration
``make handoff`` on release 1.1's database  every view written and checked; LEF identical to
                                            release 1.0's
``make ci`` on a clean clone                passes, with release 1.1's model checks, bench,
                                            coverage and mutants
==========================================  =====================================================

Release 1.1's final database (variant ``flag``) has these MD5 sums::

    8814a5cbe714597aa5995e2264d6ad0f  6_final.def
    8016e992132e083c4db1c4edb5763ce8  6_final.v

The main figures of release 1.1 are given below beside release 1.0's.

======================================  ======================  ==============  ==============
Figure                                  Limit                   Release 1.0     Release 1.1
======================================  ======================  ==============  ==============
setup slack, worst mode and corner      at least 0              +17.2 ps        +17.2 ps
hold slack, worst mode and corner       at least 0              +4.2 ps         +4.2 ps
clock slew (TT)                         at most 60 ps           32.4 ps         35.6 ps
clock insertion, skew, slow             350 ps, 80 ps           329.5, 62.6     329.6, 62.6
clock insertion, skew, fast             350 ps, 80 ps           225.8, 53.5     225.8, 53.5
mean insertion, slow and fast           300 +- 25, 180 +- 25    277.6, 182.2    277.8, 182.4
static IR drop (VSS)                    at most 3%              2.35%           2.39%
power in the workload (TT)              reported                53.0 mW         53.0 mW
cells after routing                     about 50,000            68,750          68,776
cells added by the ECO                  at most 52              none            26
======================================  ======================  ==============  ==============

4 What was not run, and known limits
====================================

The items below were not run, were estimated, or hold a known weakness.
Those of release 1.0 (its notes, section 3) hold for release 1.1 as well.

* The worst setup slack is release 1.0's, on the pair aligner. The
  flag's NAND2x2 on the real adder's in-range XNOR costs the word
  register's paths through it about 9 ps, which keep about 23 ps (run 17
  record). Run 16's database, whose first-entry detect loaded three scan
  flops on those paths directly, read +1.5 ps; it is not the release.
* The first-entry detect compares the word and slot numbers. A load of the
  flag at other entries of the first vector cannot be told apart at the
  ports, so mutants there would survive unless proved.
* Real-only and imaginary-only saturation cannot occur at s = 0, and their
  directed cases run at s = 2. The cases that fill both pending slots rely
  on the bench's stall windows and the block's timing at LANES = 3.
* ``ID`` is unchanged, so the releases cannot be told apart from the block.
* The patched synthesis, the equivalence reference, has 64,758 cells
  against 64,443 for release 1.0; it is never placed.
