.. ===========================================================================
.. run05_pass2_route.rst : second clock tree and route, pins on tracks
.. ===========================================================================

==========================================================
Run 05: clock tree and routing with pins on the tracks
==========================================================

Run 05 rebuilt the RTL of commit e37b3af (before the search re-cut) from
synthesis, with the floorplan hook that moves each SRAM onto the M4 tracks,
the clock pin on an M5 track, and the flow's setup check on ``scan_en``
dropped. It was the rerun of run 03's failed detailed route.

Clock tree
==========

The SRAMs moved by under one track pitch, which changed the placement, and
the tree came out differently from run 03. ``scripts/clock_tree.tcl`` on
``4_cts.odb``::

    Corner  Registers  SRAMs   Mean  Minimum  Maximum  Insertion   Skew
    slow         8965      5  349.8    321.6    394.3      420.0   72.7
    fast         8965      5  201.9    183.7    241.2      255.8   57.5
    clock_tree: FAIL (slow: insertion 420.0 ps over 350 ps; slow: mean
    349.8 ps outside 300 +- 25 ps; fast: mean 201.9 ps, agreed window not set)

Skew now meets 80 ps at both corners. Insertion and the mean window still
miss. The south context SRAMs hang 90.1 and 65.1 um from the nearest
ungated net.

Global route
============

No overflow on any layer (M2 39.7%, M3 36.9%). After the flow's repair::

    globalroute__timing__setup__ws   -2.14
    globalroute__timing__hold__ws    10.01
    globalroute__design__instance__count__stdcell   74314

Detailed route
==============

Run 03's log held DRT-0419 warnings (no track through an SRAM pin) up to the
message limit of 1,000
and a DRT-0421 for the clock port. Run 05's detailed route started with
none of either. Its first iteration was still running when this record was
written. The router's progress lines compare as follows::

    run 03:  Completing 30% with 23405 violations.
    run 05:  Completing 40% with 4125 violations.

The final count of that iteration and the rest of the route are not part of
this record.
