.. ===========================================================================
.. run03_cts_route_lanes3.rst : first clock tree and global route
.. ===========================================================================

==================================================
Run 03: first clock tree and routing, LANES = 3
==================================================

Run 03 continued from the placed database of run 02 through clock-tree
synthesis, the project's post-tree hook (SRAM clock pins, constraints read
again with the tree built, repair at both corners), global routing with the
flow's repair, and detailed routing.

Clock tree
==========

The first attempt of the post-tree hook hung three SRAM clock pins on leaf
nets behind clock gates (``input_buffer.queue_clk``,
``context_store.search_clk0``, a lane's gate), which would stop those SRAMs
with the gates. The hook was corrected to use only the ungated tree, and the
tree was built again. The south context SRAMs then sit 87.2 and 62.1 um from
the nearest ungated net, because the logic around them is all behind gates.

``scripts/clock_tree.tcl`` on ``4_cts.odb`` (placement parasitics)::

    Corner  Registers  SRAMs   Mean  Minimum  Maximum  Insertion   Skew
    slow         8965      5  357.1    321.2    414.2      441.1   93.0
    fast         8965      5  206.0    183.8    252.6      268.8   68.8
    clock_tree: FAIL (slow: insertion 441.1 ps over 350 ps; slow: skew 93.0 ps
    over 80 ps; slow: mean 357.1 ps outside 300 +- 25 ps; fast: mean 206.0 ps,
    agreed window not set)

The tree builder treated the 25 clock gates as macro sinks on a tree of
their own and balanced the 666 ungated registers apart from them. A trial
with SLVT clock buffers (``CTS_BUF_LIST = BUFx12_ASAP7_75t_SL``, same
database) lowered the slow mean to 311.2 ps but raised the skew to 144.2 ps,
so it was not taken.

Global route
============

Global routing had no overflow on any layer (M2 40.4%, M3 36.5%, M4 20.0%
used). The flow's repair after it inserted 60 setup buffers and 712 hold
buffers and ended at::

    globalroute__timing__setup__ws   -1.22
    globalroute__timing__hold__ws     9.45
    globalroute__design__instance__count__stdcell   75195
    globalroute__design__instance__utilization      0.572

These are the flow's figures in its merged mode, not sign-off's.

Open after this run
===================

- Clock insertion, skew and the mean window fail. The tree needs the clock
  gates placed and balanced with the register sinks, and a feed for the south
  SRAMs, before the next pass.
- Stage balance and register fanout as in run 02.

Detailed route
==============

Detailed routing stopped after its first iteration (31 minutes on eight
threads, 23.6 GB peak)::

    Completing 100% with 54340 violations.
    Error: net8417 1 pin not visited #guides = 46
    [ERROR DRT-0206] checkConnectivity error.

The router had warned at the start that no track passes through the centre
of any SRAM read-data pin (DRT-0419) and that the clock port has no pin on
the routing grid (DRT-0421). The database showed why: the M4 tracks lie at
12 + 48k nm, while the first read-data pin of the north SRAMs was centred at
99,330 nm (6 nm off) and of the south SRAMs at 48,900 nm (24 nm off), and
the clock pin's centre was off the M5 tracks. The floorplan hook now moves
each SRAM by under one pitch, away from its core edge, so that its pins lie
on tracks, and the pin hook snaps the clock pin to an M5 track. The violation
types of the failed iteration were not written out, so whether the pins were
the only cause was not shown by this run.
