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

3. Fix and result
=================

Commit 5eeb63d takes the CU completion, the window counts and the cut of a
string at the CU end from a flag of the CU's last window and 3-bit
compares, since a CU always ends on a window boundary. Its CI dry run (P6,
22 minutes 26 seconds, every step passed) gave the figures in the
following table.

=============================== ================
Figure                          P6 (5eeb63d)
=============================== ================
WNS / TNS setup, clk (ps)       +57.2 / 0
WNS setup, fab_clk (ps)         +118.6
WNS setup, reg_clk (ps)         +5,200.3
clk minimum period (ps)         1,053.8
placed standard cells           49,198
SLVT share                      5.2%
utilization after placement     53.9%
=============================== ================

The worst clk path now starts at the smp_ready input. The run kept fewer
placer repairs than P3 (7,867 fewer cells), and the cause of that
difference was not found. The hold at the SRAM inputs is left to the
repair after the clock tree. The mutation check of this run passed with a
new survivor (u_ref_list.compact_reuse[27] stuck at 1), which needs a case
that drops entry 27 of a full list and then reads the entries above it.
