.. ===========================================================================
.. run15_flag_eco.rst : saturation-flag ECO on release 1.0's database
.. ===========================================================================

=============================================
Run 15: saturation-flag ECO, first attempts
=============================================

Run 15 develops the release 1.1 ECO (specification, section 17) on run 14's
signed-off database, whose final DEF and netlist have release 1.0's MD5
sums, with run 14's sign-off parasitics. Each attempt is ``make flag-eco``
with the flow's results folder pointed at a scratch folder. Attempts 1 to
3 edit the database with the gates of their own commit. Attempt 3 was
signed off in full with ``signoff run signoff/bps_flag.toml -j 4``.

Nets found
==========

``eco/find_nets.py`` simulated the release netlist with 4,096 random
register states and found every condition in one net of a logic gate::

    find_nets: real_in_range = _035019_ (XNOR2x2_ASAP7_75t_SL _084457_)
    find_nets: imag_in_range = _035181_ (AND2x2_ASAP7_75t_SL _084631_)
    find_nets: start = _021942_ (OA21x2_ASAP7_75t_R _069662_)
    find_nets: start_n = _021952_ (OAI21x1_ASAP7_75t_R _069675_)
    find_nets: pending_load = _052033_ (OR2x2_ASAP7_75t_SL _103710_)
    find_nets: write_selection_0 = _032372_ (INVx1_ASAP7_75t_R _081329_)

The real in-range function also appears on ``clone10684``, a copy that
timing repair made of the XNOR, so the script takes the gate that keeps
its synthesis name. On a copy of the netlist with the AND2 ahead of that
XNOR changed to an OR2, the script stopped as it should::

    find_nets: real_in_range: 0 nets match ()
    find_nets: FAIL

Attempts
========

===========  ===================================================  ==============  ===========
Attempt      Change                                               Setup after     Route
===========  ===================================================  ==============  ===========
1            gates at the middle of every pin of their input      -139.31 ps      294, 26,
             nets, registers at their chain neighbour                             24, 0
2            gates at the middle of their inputs' drivers         not reached     stopped
3            registers at their next-state gate, NAND2x2 and      +1.52 ps        583, 104,
             AO21x2 behind the two in-range nets                                  87, 0
===========  ===================================================  ==============  ===========

Setup after is the worst slow-corner slack that the ECO script reads from
its own extraction of the changed database. Route gives the violations
after each iteration of the incremental detailed route, which ended at
zero each time.

In attempt 1 the flag logic was spread over about 100 um, and a flag
register sat 45 um from its next-state gate, so the path from the
in-range nets read -139 ps. Attempt 2 was stopped in its first routing
iteration, because run 16's detailed route needed the memory (each
detailed route of the whole die holds about 25 GB). A placement-only run
of the same script, timed with global-route estimates, then showed that
each new register was placed at the origin: the location was read from
the first pin of the data net, which by then was the register's own D
pin. Attempt 3 places each register at its next-state gate and each gate
beside the nets it waits for.

Attempt 3 met every target, but its worst path moved from +17.2 ps to
+1.5 ps::

    accumulator.acc_wdata[134]$_DFFE_PP_/D   required 1115.54   arrival 1114.01   slack 1.52
      53.6  992.8 ^ _084457_/Y (XNOR2x2_ASAP7_75t_SL)
      60.4 1053.2 ^ clone13031/Y (BUFx2_ASAP7_75t_R)

The XNOR that gives the real in-range condition drives the adder's whole
clamp, and the flag's NAND2x2 input and wire added to its load. The next
change takes the real adder's out-of-range net, an inverter behind that
XNOR which drives one NOR2, and builds each flag's next state as one AO221
behind it and behind an inverter of the imaginary in-range net. With
global-route estimates the flag registers then read +54 ps.

Sign-off of attempt 3
=====================

``signoff run signoff/bps_flag.toml -j 4`` on attempt 3's database::

    PASS  frozen       7 of 7 items passed, 194 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  slack        36 of 36 items passed, 483 s
    PASS  rtl          7 of 7 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bps_flag: run once with --record, and commit it
    SIGNOFF FAIL bps_flag (not signed off): 29 passed; failed: record;
                 not applicable: antenna, rebuilt, levels, faults

The one miss is the record, which a first run of a new configuration
cannot have. The goals read 26 cells added, none moved, removed or
resized. The own checks on the same database (``make flag-checks``) passed,
except the four-state reset check, whose netlist writer left a bit-wise
mux of the flag array that Icarus does not read; with the mux mapped to
gates it passed on the patched RTL and, unchanged, on release 1.0's.

===========================  ============  ============
Figure                       Release 1.0   Attempt 3
===========================  ============  ============
setup slack (func, SS)       +17.2 ps      +1.5 ps
hold slack (FF)              +4.2 ps       +4.2 ps
clock slew (TT)              32.4 ps       36.7 ps
insertion, skew (slow)       329.5, 62.6   329.6, 62.6
mean insertion (slow, fast)  277.6, 182.2  277.8, 182.4
static IR drop (VSS)         2.35%         2.39%
power in the workload        53.0 mW       53.0 mW
cells after routing          68,750        68,776
stage spread                 82.1 ps       81.9 ps
register fanout, most loads  24            24
SLVT share                   8.74%         8.74%
scan shift cycles            1,258         1,259
===========================  ============  ============

Attempt 3's database is not the release: the AO221 change above follows
it, and run 16 builds release 1.1 from a clean checkout.
