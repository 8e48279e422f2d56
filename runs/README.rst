.. ===========================================================================
.. README.rst : table of flow runs
.. ===========================================================================

===========
Flow runs
===========

Each run that decided something has a record beside this table. Slack is at
the slow corner in the functional mode unless a record says otherwise, and
area is the standard-cell area reported by the flow.

=====  ======  ===================  ==========  =========  ==========  =========  =====  =========
Run    LANES   Stage reached        WNS (ps)    TNS (ps)   Hold (ps)   Overflow   DRC    Area um2
=====  ======  ===================  ==========  =========  ==========  =========  =====  =========
run01  4       detailed placement   -27.2       -130.9     -23.4       0.194      n/a    9,589
run02  3       detailed placement   -0.7        -2.9       -23.0       0.194      n/a    8,893
run03  3       global route         -1.2        n/a        9.4         0          n/a    9,722
run04  3       detailed placement   -29.2       -306.4     n/a         n/a        n/a    n/a
run05  3       detailed route, cut  -2.14       n/a        10.0        0          n/a    n/a
run06  3       GDS, sign-off        -10.5       -83.4      1.4         0          0      10,023
run07  3       GDS, sign-off        1.3         0          2.6         0          0      9,810
run08  3       global placement     n/a         n/a        n/a         n/a        n/a    n/a
run09  3       GDS, sign-off        12.6        0          1.7         0          0      9,953
run10  3       synthesis, rtl only  n/a         n/a        n/a         n/a        n/a    n/a
run11  3       detailed route, cut  12.1        n/a        n/a         0          n/a    n/a
run12  3       GDS, sign-off        12.9        0          -1.0        0          0      9,728
run13  3       ECO, sign-off pass   17.2        0          4.2         0          0      9,725
run14  3       release, sign-off    17.2        0          4.2         0          0      9,725
run15  3       flag ECO, sign-off   1.5         0          4.2         0          0      9,729
run16  3       release 1.0          17.2        0          4.2         0          0      9,725
run16  3       release 1.1          1.5         0          4.2         0          0      9,729
run17  3       flag ECO, sign-off   17.2        0          4.2         0          0      9,729
run18  3       release 1.0          17.2        0          4.2         0          0      9,725
run18  3       release 1.1          17.2        0          4.2         0          0      9,729
run19  3       grade, clock tree    -37.5       -2,573     n/a         n/a        n/a    n/a
run20  3       grade, sign-off      6.2         0          2.7         0          0      9,605
run21  3       grade, routed clone  n/a         n/a        n/a         0          n/a    n/a
run22  3       release 1.0          17.2        0          4.2         0          0      9,725
run22  3       release 1.1          17.2        0          4.2         0          0      9,729
run22  3       release 2.0          6.2         0          2.7         0          0      9,605
=====  ======  ===================  ==========  =========  ==========  =========  =====  =========

For runs 01 and 02, hold is the flow's fast-corner figure before any hold
repair, with ideal clocks, and overflow is the global placer's final density
overflow. For run 03 the figures are the flow's own after its repair at
global route (merged mode, both corners), and overflow is routing overflow.
Run 03's detailed route stopped with DRT-0206, so no DRC count exists yet.
Run 04's figures are sign-off's functional view at placement; its other
columns were not read. Run 05's figures are the flow's at global route; its
detailed route was cut off in its first iteration. From run 06 on, WNS,
TNS and hold are sign-off's worst over both modes and the three corners,
with extracted parasitics, DRC is sign-off's count of judged violations,
and area is sign-off's standard-cell area. Run 08 stopped in global
placement with ODB-0369, because the new scan-out port buffer was marked
dont_touch before its pins were connected.
Run 10 synthesized the RTL without its constant flops and ran only
sign-off's register comparison on that netlist.
Run 11 built commit bd77e5e and was stopped in its detailed route's third
iteration so that run 12, a whole ``make signoff`` of a later commit with
the same flow inputs, had the memory. Its figures are the flow's at global
route, and its router figures matched run 12's to the violation.
Run 12's figures are sign-off's on its routed database before the ECO,
whose routed repair was stopped twice (its record).
Run 13's figures are sign-off's on the database of its third ECO attempt,
which gave SIGNOFF PASS; its flow and ECO ran at different commits.
Run 14 is the whole ``make signoff`` of release 1.0 from a clean checkout,
and its database equals run 13's third ECO database.
Run 15 developed release 1.1's ECO on run 14's database; its row gives
sign-off on the third attempt's database, which failed only its record.
Run 16 built both releases in a clean clone: release 1.0's database again
equals run 14's, and release 1.1's equals run 15's third attempt (both
by the MD5 sums of the final DEF and netlist). Its release 1.1 row is
sign-off of ``signoff/bps_flag.toml``, and the ECO's own overflow and DRC
figures are those of its incremental route.
Run 17 made the flag ECO with its register taps moved off the critical
nets (commit 76be49b) on run 16's release 1.0 database, in a clone of its
own; its row is sign-off of ``signoff/bps_flag.toml`` on that database.
Run 18 is one ``make signoff`` of commit 76be49b in a clean clone, the
release run of both releases: release 1.0's database again equals run
14's, and release 1.1's equals run 17's (MD5 sums of the final DEF and
netlist).

``signoff.csv`` is written by ``signoff run ... --record``. Its rows for
``bps`` come from run 14 (run 13's third ECO database and runs 16 and 18
wrote the same ones), and its rows for ``bps_flag`` from run 18's sign-off
of release 1.1 (run 17's sign-off of the same database wrote the same
ones). Sign-off's ``record`` check compares later runs with it.

Runs 19 and 20 are the 1.2 GHz grade, at 833 ps. Run 19's figures are
``scripts/placed_timing.tcl``'s at the slow corner on its clock-tree
database, with parasitics estimated from placement; its hold and routing
were not read. Run 20's are sign-off's on its ECO database, as from run 06
on; it ran stage by stage in a development build folder, not as one
``make signoff``.
Run 21 rebuilt the grade in a clean clone; its stage databases equal run
20's, and its own figures were not read.
Run 22 is one ``make signoff`` of a clean clone that built all three
releases, as runs 14 and 18 did for the first two; its figures are
sign-off's on each release's final database.
