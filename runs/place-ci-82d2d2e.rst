.. ============================================================================
.. place-ci-82d2d2e.rst : CI flow with stitched scan chains
.. ============================================================================

=============================================
Run record: CI flow with stitched scan chains
=============================================

1. Run
======

The run was a dry run of .ci/run in a fresh clone of commit 82d2d2e, with an
empty HOME and the default NUM_CORES=8. It took 23 minutes 7 seconds. Every
step passed, including the floorplan check with 17 scan chains (14 of 492 to
494 flops on clk, two of 289 on fab_clk, one of 130 on reg_clk, all 7,622
flops chained) and the four floorplan faults.

2. Figures
==========

The placed design is compared with run P3, which had no chains, in the
following table.

=============================== ================ ================
Figure                          P3 (07e8472)     P5 (82d2d2e)
=============================== ================ ================
WNS / TNS setup, clk (ps)       +21.7 / 0        -93.9 / -1,886.4
WNS setup, fab_clk (ps)         +82.7            +121.6
clk minimum period (ps)         1,089.3          1,204.9
placed standard cells           57,065           49,491
SLVT share                      4.7%             5.0%
utilization after placement     55.3%            53.8%
=============================== ================ ================

The worst path runs from the sequencer's CU position count through the
window arithmetic to the CU state (u_sequencer.cu_left[2] to
u_sequencer.cu_state[1]). Its first stage drives six loads with a slew of
110 ps, one of them the scan input of the next flop of its chain.

3. Open
=======

The miss of 93.9 ps is beyond the 55 ps allowed at placement. The run kept
fewer of the placer's timing repairs than P3 (7,574 fewer cells), and the
cause of that difference was not found. The CU completion test can be taken
from a registered flag of the last window, which would shorten the path, and
the run should be repeated once that is done. The hold at the SRAM inputs is
left to the repair after the clock tree.
