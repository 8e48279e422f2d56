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
=====  ======  ===================  ==========  =========  ==========  =========  =====  =========

Hold is the flow's fast-corner figure before any hold repair, with ideal
clocks. Overflow is the global placer's final density overflow, not
routing overflow, which no run has reached yet.
