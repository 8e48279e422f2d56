.. ===========================================================================
.. design_review.rst : Ozona-BPS plan review findings
.. ===========================================================================

=========================
Ozona-BPS design review
=========================

This table records the review of the plan against the requirements, made
before design work by working concrete cases through the plan (operation,
limits, errors, resets, and the area, timing, clock and power budgets). R1
to R10 come from the first reading and S1 and S2 from a second one.

1 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
now in the Ozona-BPS specification, and the testbench run or script that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - For every selection, the tag, i, j, exponent and metric need
       16 + 5 + 5 + 4 + 35 = 65 bits before a type field, and ``rsp_data``
       has 64.
     - high
     - A selection is two words, each with a type field, and one egress
       entry holds both.
     - test=backpressure, test=egress
   * - R2
     - At s = 0 with I = Q = -32768, a power and the real part of a
       correlation reach 2^31 and wrap to -2^31 in 32 bits. The rounding
       constant 2^(s-1) is not defined at s = 0.
     - high
     - Parts travel at 33 bits and are added at 34 bits before saturation,
       nothing is added at s = 0, and a first vector adds to zero through
       the same adder.
     - test=saturation
   * - R3
     - A shift written while a later user's vectors wait in the input
       buffer is applied to them, because the accumulator samples the
       register only when a vector reaches it.
     - high
     - Shift and noise term are captured when a first-vector header is
       accepted, and travel with each vector in a 16-entry side queue.
     - test=config
   * - R4
     - With n = 2^20 and e = 0, saturating n >> e to 16 bits moves the
       selection from pair (0, 1) to (0, 2). The crossover is at
       n = 118,435.
     - high
     - The noise register is 16 bits wide, so n >> e always fits and the
       metric stays exact.
     - test=exponent
   * - R5
     - With all but one egress entry full and ``rsp_ready`` low, a search
       starts on the last free entry, and a configuration read then takes
       it, so the selection has nowhere to go.
     - medium
     - A search takes its egress entry as it starts, so it never waits
       once started.
     - test=egress
   * - R6
     - ``rst_n`` is sampled low at edge E0 and the logic resets at E1, but
       ``srs_ready`` and ``rsp_valid`` stay high between them, so logic in
       reset accepts a transfer. A direct gate from the pin has 61 ps to
       cross the die.
     - medium
     - The handshakes are gated by the same registered reset as the logic
       behind them, and the one-cycle lag is specified.
     - test=reset, with the minimum-length reset from the start state and
       a reset at an edge that moves a beat and a word
   * - R7
     - One copy per lane of the exponent or the pair select still drives
       34 to 256 loads, against the limit of 24 on search-pipeline
       registers.
     - medium
     - One-hot row and column selects in each lane (16 loads a bit), ten
       exponent copies and three pair index copies per lane, and one noise
       copy per lane, listed as planned clones.
     - register fanout and clone list on the routed database: 187 registers
       over in run 02, 2 over in run 06, none in runs 09, 12 and 14 (24 loads
       at most)
   * - R8
     - One clock gate per enable group with its own trunk gives 84 ps of
       skew at 72 gates on this kit, over the 80 ps limit.
     - medium
     - Coarse gating (tens of gates), every gated net given to the tree
       builder, and the SRAM clock pins counted in the skew.
     - clock insertion and skew on the routed database, SRAM clock pins
       counted: run 14 reads 329.5 ps insertion and 62.6 ps skew at the
       slow corner, 225.8 ps and 53.5 ps at the fast corner (run 09: 349.1
       and 71.1 ps slow, run 12: 346.3 and 60.1 ps slow)
   * - R9
     - With the south SRAMs in R0 and MY, their read data sits at the
       die's south edge, 34.5 um from the central band, adding 15 to
       27 ps to the normalize stage.
     - medium
     - South row in R180 and MX, so every read-data field faces the
       central band.
     - floorplan check, on every CI landing and on run 14's routed
       database
   * - R10
     - A stage with two 35-bit compares (about 400 ps) beside a multiplier
       tree stage (about 800 ps) differs by about 400 ps of slack, against
       the 133 ps window.
     - medium
     - Lane compare and running best merged into one stage, and the stages
       re-cut from the first placed timing until their depths match.
     - per-stage slack table: spread 315.5 ps in run 02, 202.0 ps in
       run 06, 53.1 ps in run 09 after the scalers moved into the align
       stage, 85.7 ps in run 12 and 82.1 ps in run 14
   * - S1
     - A configuration read and a search both claim the last output-queue
       entry. The read did not count against the free entries until its
       response arrived, so the search's selection has nowhere to go.
     - high
     - One credit count at the egress. A read and a search each take a
       credit when they start, a search wins a tie in the same cycle, and
       a credit returns when its entry drains.
     - test=egress, and the egress assertions that no push meets a full
       queue and that credits never exceed the free entries, which every
       bench run checks
   * - S2
     - Insertion delay had only an upper limit, so ports signed off
       against this block's mean clock could fail against a neighbour
       whose mean differs (for example 230 ps here and 340 ps in the
       estimator).
     - medium
     - An agreed mean insertion of 300 ps with a 25 ps tolerance added to
       every port budget, checked at both limits at every corner.
     - SDC port budgets, clock insertion and skew: mean 277.6 ps at the
       slow corner in run 14 (window 300 +- 25 ps), 182.2 ps at the fast
       corner (window 180 +- 25 ps), and sign-off's port skew check at
       every corner

2 Release 1.1 change
====================

The release 1.1 change (specification, section 17) was reviewed once by
reading the change against the released specification, interface and RTL,
in ordinary operation, at limits and mode changes, and against the
budgets. E1 to E4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying the new registers' fan-in cones from the patched synthesis
       pulls in both 34-bit saturating adders and their 256-bit selectors,
       several hundred cells beside the full centre channel against about
       ten, and puts a second load on every read-data and product bit.
     - high
     - The ECO finds the adders' existing clamp-select conditions from the
       named registers (the two adders' in-range nets) and joins only the new registers and gates to
       them. The patched synthesis is the equivalence reference only.
     - ECO summary of cells added by kind (run 15, 16, 17 and 18 records),
       sign-off ``frozen``, ``equiv`` and ``rtl`` on the ECO database, goal
       ``cells_added``
   * - E2
     - Bit 34 of the egress entries is not constant: a read response
       carries data bit 2 there, so a read of ``SHIFT`` = 4 gives 1.
       Re-copying its logic replaces live gates, the dead-gate sweep then
       removes start cells, and a repair that resizes start cells fails
       the frozen placement.
     - medium
     - The egress keeps its registers and gates. Each entry's bit 34 input
       gains one AO21 that takes the flag on a selection write and passes
       the existing read-response input otherwise. Repair adds buffers or
       sizes new cells only, and the script stops if a start cell changed.
     - test=egress segments 1 and 2 (a read of ``SHIFT`` = 4 queued beside
       a clean and a saturated selection); sign-off ``frozen`` (placement,
       clock tree), goals ``cells_moved`` and ``cells_removed``
   * - E3
     - On the accumulator's datapath clock, a single-vector user at s = 0
       whose only saturation is power 31, with nothing queued behind it,
       gets no clock edge while that entry is in the add stage, so the flag
       reads 0. A reset on a gated clock likewise has no edge.
     - medium
     - The flags run on the word register's gated clock, enabled by the add
       stage's valid, and have no reset: the first entry of a user's first
       vector loads the flag.
     - test=latency segment 1 (power 31 only, lone single-vector user),
       bit-exact on the RTL and, through sign-off's gate simulation, on the
       patched synthesis and the ECO netlist
   * - E4
     - A queue-slot flag copied from the tag's and noise term's select
       inherits run 13's unkillable mutant: with two contexts, slot 1
       always equals the value just handed over.
     - medium
     - The flag has no slot 1 and slot 0 always loads from the
       accumulator. The invariant is the assertion
       ``pending_slot_presented``; ``power_imag_in_range`` covers the
       imaginary adder's flag on power entries, which is not masked.
     - both assertions in every bench run; mutants of the patched copy in
       CI

3 Release 2.0: the 1.2 GHz grade
================================

The grade (specification, section 18) was reviewed once by reading the
plan against the requirements and release 1.1's specification,
integration notes, constraints and run records. G1 to G4 are its findings.
Each RTL change of the grade was then reviewed once, by reading the
requirements, the plan and the change alone, before it entered a flow run.
C1 to C3 are those findings.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - One ``make signoff`` that routes release 1.0 and the grade side by
       side needs two whole-die detailed routes of about 26 GB each on a
       47 GB machine.
     - high
     - The grade runs beside release 1.0 up to its global route at
       7 threads, and routes only after release 1.1's ECO route has ended.
     - ``make signoff`` (the order is in its recipe); the clean-checkout
       record of each route's start, end and peak memory
   * - G2
     - Release 1.1's ``rsp_valid`` leaves the clock pin 360.5 ps after the
       mean arrival at the slow corner, against 336 ps at 833 ps, because
       its gate waits on ``reset_q`` at the west edge.
     - high
     - The egress has its own copy of the reset register, loaded from
       ``rst_n`` like ``reset_q`` and placed by the placer beside its loads,
       which keeps the one-cycle reset lag.
     - sign-off port budgets; test=reset, test=latency and test=egress on
       the RTL and both netlists; ``make grade-reset-copy``
   * - G3
     - Sign-off feeds every M7 strap along its length, so the M7 and V7
       drop of about 0.44% at 5.34 mW comes on top of its figure, and
       release 1.1's 2.39% would rise past the block's 3%.
     - high
     - Sign-off's figure is held to 2.5%. The SRAM grid's halo is 1.5 um
       above and below each SRAM, so the band's M5 straps reach the rails
       at the SRAM halos, which were fed only from their ends.
     - sign-off ``ir`` at 2.5%; the integration notes' IR table
   * - G4
     - 15% of 833 ps is 124.95 ps, and a window of 125 ps would pass a
       spread that the requirement fails.
     - low
     - The window is 124 ps, rounded down as 133 ps was.
     - ``make grade-stage-slack`` (``--window 124``)
   * - C1
     - The keep attribute on the new register's declaration stays on the
       wire, and synthesis merges the two reset registers, since both load
       ``~rst_n``. The egress is then fed from the west edge again.
     - high
     - Both ``always_ff`` blocks carry keep, and the flow fails unless the
       synthesized netlist holds both registers.
     - ``make grade-reset-copy``, seen to fail on the merged netlist
   * - C2
     - The accumulator's early lane decode kept eight imaginary selects
       whose even bits are always zero, so eight RTL registers have no
       function and synthesis removes them.
     - low
     - The imaginary pick and hit registers have one bit per lane pair.
     - assertion ``lane_selects_match`` in every bench run;
       ``make grade-proof``; sign-off ``rtl`` and ``equiv``
   * - C3
     - The front end's byte flags make each status counter a different
       state machine from release 1.1's. A combinational comparison
       treats the flags as free and finds count 0 with flag 0 set
       incrementing to 0x101. The locked bench reaches a byte carry only
       after 256 increments, so a flag stuck at 0 survives it, and an
       assertion written with the same function as the flags passes a
       mutant of that function.
     - medium
     - A sequential proof of each changed module against release 1.1's,
       by induction with the flags' invariant. The assertion
       ``counter_flags_match`` spells out each byte's AND. The RTL and
       its assertions are read by the flow's own front end (Icarus reads
       a copy without assertions), so the assertion form is unchanged.
     - ``make grade-proof``; assertion ``counter_flags_match`` in every
       bench run

4 Status
========

The testbench runs, the egress assertions and the floorplan check run in CI
on every landing, for release 1.0 and for release 1.1's patched copy. R7,
R8, R9, R10 and S2 are measured by the own checks that ``make signoff``
runs, on run 14's database for release 1.0 and on run 18's for release
1.1, and each meets its limit on both. E1 to E4 are covered as listed:
in run 18 the ECO added 26 cells with no start cell moved, removed or
resized, ``frozen``, ``equiv`` and ``rtl`` passed, and the flag cases
passed on the RTL and, through gate simulation, on the patched synthesis
and the ECO netlist. Runs 14 and 18 each give SIGNOFF PASS (their
records).

G2 to G4 and C1 to C3 are covered as listed on run 20's database of the
grade: sign-off's port budgets, ``ir`` at 2.5%, ``rtl`` and ``equiv``
passed, ``rsp_valid`` leaves with at least 161 ps of its budget, the
stage slack check with its 124 ps window passed, ``make grade-reset-copy``
and ``make grade-proof`` passed, and the locked bench with its assertions
passed on the grade's RTL, synthesis and final netlist. G1 is in
``make signoff``'s recipe, and run 22, its clean-checkout run, followed
it: no two detailed routes overlapped. Release 1.0's whole-die route took
48 minutes at 25.7 GB at its peak, the grade's 46 minutes at 25.4 GB,
and each of the three incremental ECO routes 13 minutes at 26.3 to 27.5
GB; the machine's used memory peaked at 31.4 GB, while the grade routed
beside release 1.1's sign-off (run 22 record).
