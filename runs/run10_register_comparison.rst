.. ===========================================================================
.. run10_register_comparison.rst : cause of the open register comparison
.. ===========================================================================

==============================================
Run 10: register comparison of tree 2's adder
==============================================

Runs 06, 07 and 09 left sign-off's ``rtl`` check open on the same 56
registers, ``metric_sum[17:1]`` and ``metric_carry[0]`` of each lane. Bit 0
of ``metric_sum``, which has no carry in, passed. Run 09's record gives:

.. code-block:: text

   registers  fail  56 of 10104 registers' next states differ from the RTL:
                    search.g_lane[0].lane_unit.metric_carry[0], ... and 51 more
   only in the RTL: egress.entry_word1[3], [0], [67], [64], [131], [128], [195], [192]
   unmatched registers egress.rsp_data[0], egress.rsp_data[3]

The check's folder holds no counterexample (``abc.cases`` is empty), so the
cause was found from the two netlists.

Function
========

The combinational cone from lane 0's ``partial_sum`` flops to the D pins of
``metric_sum[17:0]`` and ``metric_carry[0]`` was cut out of run 09's
synthesized netlist (371 cells, 180 flop outputs) and compared with the
RTL's tree 2 in a Yosys SAT miter. The 30 ``partial_sum`` bits that
synthesis removes were given the constants that the RTL's own optimised
reading assigns them. The miter proved the two equal for every value of the
180 registers, and it failed when one of the constants was flipped. Random
and reachable register states (20,000 each, the latter from an RTL
simulation of the lane) gave no mismatch either. The netlist therefore
computes the RTL's function, and only the register correspondence can
differ.

Cause
=====

Sign-off reads the RTL twice. Its first reading does no flip-flop
optimisation and keeps all 210 ``partial_sum`` bits of a lane as flops, 30
of them with a constant next state. Seven of those constants are 1 (row 4,
bits 1 to 6 and 8, in the flattened order 36 to 41 and 43). Synthesis
replaces the 30 flops by their constants, so the comparison starts them
from states that they never hold, and every low-adder bit above bit 0
depends on them. The same comparison of the two readings over the whole
design lists the other flops that always hold a constant or a copy of
another bit:

=====================================  ======================================  =======
Register                               Content                                 Flops
=====================================  ======================================  =======
lane ``partial_sum``                   30 constant bits per lane               90
lane ``row_decoded[31]``,              row 31 does not exist                   6
``row_select[31]``
accumulator carry rows, low bits       zero (three real, two imaginary)        5
egress entry word 0, bit 2             zero in every type                      4
egress entry word 1, bits 3:0          type 9                                  16
egress entry word 1, bits 63:55        copies of the metric's sign bit 54      36
egress ``rsp_data[2]``                 zero in every type                      1
=====================================  ======================================  =======

Fix
===

Commit 0d0ae87 takes them out of the RTL. The lane finds its constant
``partial_sum`` bits with a constant function that follows tree 1's row
shapes, and leaves them unregistered. Each removed group has an assertion
(``partial_shape_holds``, ``carry_low_zero``, ``selection_type_bit``,
``response_type_bit``, ``word1_format``), and each assertion failed the
bench on a bad copy of the RTL. After the change both readings hold the
same registers up to names (9,988 flops in the first reading).

Result
======

The commit was synthesized alone (the flow's synthesis step) and sign-off's
``rtl`` check was run on that netlist with ``--only rtl``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 162 s
         registers 9946 of 9949 registers' next states proved equal to the RTL
         random 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 3 of 31038 compare points rest on 20000 random
               cycles (search.g_lane[0..2].lane_unit.partial_sum[139])

===========================  ==============  ==============
Figure                       Run 09          Run 10
===========================  ==============  ==============
registers differing          56              0
RTL flops with no partner    8               0
synthesized cells            64,537          64,448
synthesized flops            9,979           9,979
bench, coverage, mutants     pass            pass
===========================  ==============  ==============

Not checked in this run: the final netlist. The full run that follows
compares it.
