.. ============================================================================
.. place-ci-07e8472.rst : CI flow through global placement
.. ============================================================================

==============================================
Run record: CI flow through global placement
==============================================

1. Run
======

The run was a dry run of .ci/run in a fresh clone of commit 07e8472, with an
empty HOME and NUM_CORES=6. It took 19 minutes 44 seconds from start to end,
while another flow used eight of the fifteen cores. Every step passed: the
case-vector check, the model tests, the unit testbenches, sign-off lock,
design, bench and mutants, synthesis, floorplan, global placement, the
floorplan check, the early sign-off run and the four floorplan faults.

2. Figures
==========

The placed design is summarized in the following table.

=================================== =====================================
Figure                              Value
=================================== =====================================
synthesized cells                   50,477 (macros included), 11,777 um2
placed standard cells               57,065, plus 5,020 taps and 16 macros
SLVT cells                          2,672 (4.7%)
die                                 170.91 x 143.37 um (1.192)
utilization after placement         56% (12,949 um2 with macros)
WNS / TNS setup, clk                +21.7 ps / 0
WNS setup, fab_clk                  +82.7 ps
WNS setup, reg_clk                  +5,196 ps
crossings (max delay)               +277.3 ps
=================================== =====================================

The worst core path runs from the sequencer's item register into the active
list (the list switch). The early sign-off run gave these lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 39 s
   PASS  exceptions   3 of 3 items passed, 39 s
   PASS  sdc          22 of 22 items passed, 40 s

3. Not checked
==============

Hold is not judged before the clock tree. The placed report shows the SRAM
input pins short of their 50 ps hold at the fast corner (-15.0 ps on
u_luma_slot1_bank2 ce_in), which the repair after the tree must fix. No
clock tree, routing, parasitics or GDS exist for this run, and the scan
chains are not stitched.
