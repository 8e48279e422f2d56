.. ===========================================================================
.. run17_flag_taps.rst : flag ECO taking the release registers off their
..                       critical nets
.. ===========================================================================

=================================================
Run 17: the flag ECO's register taps, on run 16's
=================================================

Run 16's release 1.1 read a worst setup slack of +1.5 ps at the word
register (``accumulator.acc_wdata[134]``), against +17.2 ps for release 1.0,
whose worst paths are the pair aligner's. Run 17 found the cause, changed
the ECO script (commit 76be49b), and ran the changed ECO and its sign-off
on run 16's release 1.0 database, in a clone of its own, before the
release run (run 18) started.

Cause
=====

``eco/tap_slack.tcl`` reads a routed database with sign-off's slow-corner
parasitics and gives the worst setup slack through each release register
that the ECO reads, and through each of its loads. On run 16's two
databases, with sign-off's extractions:

===============================  ==========  ==============  ==========  ==============
Register (output QN)             Release 1.0                 Release 1.1, run 16
-------------------------------  --------------------------  --------------------------
\                                Loads       Slack (ps)      Loads       Slack (ps)
===============================  ==========  ==============  ==========  ==============
``accumulator.imag_lane[1]``     3           32.5            4           1.5
``accumulator.imag_lane[2]``     2           42.9            3           9.6
``accumulator.s4_meta_q[3]``     4           49.0            5           25.4
``accumulator.s4_meta_q[14]``    3           55.5            4           32.0
===============================  ==========  ==============  ==========  ==============

The first three are the slot bits of the first-entry detect, the fourth its
first-set bit. Each gained an AND5 or NOR2 pin with a wire across the
accumulator on the output of an SDFHx1, which drives weakly. On the worst
path, ``imag_lane[1]``'s output went from 3.4 fF to 6.8 fF, its
clock-to-output from 77.9 ps to 95.2 ps, and the BUFx6f behind it from 32.3
ps to 37.4 ps: 22 ps of the 31 ps lost. The other 9 ps are the flag's
NAND2x2 on the real adder's in-range XNOR (10.5 fF to 12.7 fF; XNOR 48.8 to
53.6 ps, and the BUFx2 behind it 56.7 to 60.4 ps). The run 15 and run 16
records had named only the second.

Each of the slot registers already drives a BUFx2 (``rebuffer10586``,
``rebuffer10599``, ``rebuffer13100``) whose paths have 700 ps or more of
slack, and ``s4_meta_q[14]`` a BUFx6f (``place9660``) with 61 ps, more
than its own output's 55.5 ps.

Change
======

The script now takes each register's state from its output net or from the
output of a non-inverting buffer on that net, whichever driver has the most
setup slack in release 1.0's timing with sign-off's parasitics, and writes
the choice to the log (FLW-0968) and the summary. The gates, the new
registers, the nets found by ``eco/find_nets.py`` and the repair are as in
run 16. For the seven word bits, the context bit and the done register the
output itself has the most slack and is kept.

Results
=======

``make flag-eco NUM_CORES=8`` with ``FLAG_START`` and ``FLAG_START_SPEF`` on
run 16's release 1.0 results took 20 minutes. Its summary::

    Figure                           Before        After
    setup slack, slow (ps)            17.24        17.23
    hold slack, fast (ps)              4.23         4.24
    cells added                          26
    start cells resized                   0
    start cells moved                     0
    start cells removed                   0
    nets rerouted                        61

    tap     accumulator.s4_meta_q[14]/QN from place9660/Y, release setup slack 61.1 ps
    tap     accumulator.imag_lane[1]/QN from rebuffer10586/Y, release setup slack 729.0 ps
    tap     accumulator.imag_lane[2]/QN from rebuffer10599/Y, release setup slack 743.6 ps
    tap     accumulator.s4_meta_q[3]/QN from rebuffer13100/Y, release setup slack 701.5 ps

The 26 cells are of the same kinds as in run 16. The incremental route
went 606, 103, 87 and 0 violations. The final DEF and netlist have the MD5
sums ``8814a5cbe714597aa5995e2264d6ad0f`` and
``8016e992132e083c4db1c4edb5763ce8``.

``signoff run signoff/bps_flag.toml --record`` on that database (with four
jobs, run 16's patched synthesis and patched sources) gave SIGNOFF PASS
bps_flag, 29 passed, in 23 minutes: setup +17.2 ps, now on the pair
aligner's paths as in release 1.0, hold +4.2 ps, 53.00 mW, 26 cells added
and none moved or removed, mutants 29 of 30 and 19 of 20 with release 1.0's
two survivors. ``eco/tap_slack.tcl`` on it reads 22.7, 33.8, 39.8 and 46.3
ps for the four registers above: the NAND2x2 on the in-range XNOR still
costs them about 9 ps, and none is the block's worst.

Run 18, a single ``make signoff`` of commit 76be49b in a clean clone, is the
release run of this change.
