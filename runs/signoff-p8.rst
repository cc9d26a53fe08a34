.. ============================================================================
.. signoff-p8.rst : first routed database and full sign-off run
.. ============================================================================

===================================================
Run record: first routed database and full sign-off
===================================================

1. Run
======

Run P8 started from an empty work area in a clean clone of commit 413b683
(frozen RTL with the lane mask fix, hold margin 15 ps, repair on
global-route parasitics) and ran ``make clean place final`` with eight
threads: synthesis, floorplan, global placement with 17 stitched chains,
clock tree and repair, global route and repair, detailed route, fill,
final database, GDS and ``make reports``. The clone was then brought to
commit d4d1fbe, which changes no flow input but adds the crossing and
allow entries, the bump feed points and the exception of commit d6c8cbd,
and ran ``make scan-sim reset-sim unit``, flow/check_floorplan.py on the
placed database and ``signoff run signoff/spr.toml --record`` with eight
threads. A true ``make signoff`` at the later commit would resynthesize,
because the SDC is a synthesis input; that run was not made.

Detailed routing took 2 h 14 min (peak 22.9 GB) and ended with no router
violation after 15 passes (35,009 after the first, 10,307 after the
second). The whole flow took 2 h 50 min and the sign-off run 18 min.

2. Sign-off verdict
===================

The run printed SIGNOFF FAIL. Fifteen checks failed only because their
pending rows, written before any routed database existed, had nothing left
under them. The four checks with real misses were these:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.038042 ns (at least 0), u_ref_list.compact_shift[20][0]$_DFFE_PP_/QN
              to u_ref_list.g_next[5].entry_data[22]$_DFFE_PP_/D; 58 of 16175 endpoints miss, by 0.6189 ns in all
         fail hold/func/FF: -0.003852 ns (at least 0), u_sample_buffer.chroma_wdata[3][28]$_DFF_P_/QN
              to u_sample_buffer.u_chroma_bank1.u_macro/wd_in[28]; 2 of 16175 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 97 pins over; worst u_passthru.stage2_data[206]$_DFF_P_/D 0.4186 ns (at most 0.32)
   OPEN  clocks       20 of 22 items passed
         fail slew/func/TT: 62.917 ps (at most 60), u_ref_list.g_next[13].entry_data[18]$_DFFE_PP_/CLK; 2 of 7640 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.8524 % (at most 3), 27 mV at u_sample_buffer.u_luma_slot1_bank2.u_macro (79.78, 71.952)
         fail drop/VSS: 3.7176 % (at most 3), 26 mV at u_sample_buffer.u_luma_slot0_bank2.u_macro (65.416, 71.568)

The pending list now holds these four rows alone. A second run of the
command on the same database and configuration (commit 2851883), without
--record, ended as follows:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN spr (not signed off): 25 passed; open: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench (12 runs), coverage (100%
of lines, 99.4% of branches), mutants (29 of 30, control 17 of 20),
gatesim (synthesized and final netlists, four starts each), size, equiv,
rtl, structure, crossings, placement, macros, grid, routing (no marker,
open or short), power, drc (no judged
marker in 54 of 270 windows; 30,035 markers in 15 rules that stock blocks
also break), lvs (metal traced to pins, since the kit has no LVS deck),
corners, parasitics, sdc, constrained, exceptions and goals. Antenna has
nothing to judge, since the kit has no antenna rules.

3. Diagnosis
============

The setup misses are on the list rebuild into the next list
(u_ref_list.compact_shift to u_ref_list.g_next entries). The worst path ends in an
AO21x1 driving 14.9 fF with a 233 ps slew. At global route the same
design read -29.2 ps on one endpoint (since excepted) and met elsewhere,
so the extra load of the detailed wires is the cause. On fab_clk, fab_in_data[255]
misses by 5.7 ps through a chain of hold buffers on the input leg. The data
slew misses sit on the pass-through wires from the west to the east strip. Both want a
repair on routed parasitics, which the flow does not run after detailed
routing: an ECO stage (repair_design and repair_timing on signoff's SPEF,
incremental global and detailed route) is the next step.

The drop peaks at the middle macro row, where the twelve sample SRAMs
draw 1.5 mW each. Denser M8 and M9 straps over the row are the
next step. The bump pitch is the chip's and was not changed.

4. Figures
==========

The following table gives the main figures of the run.

============================== ==========================================
Figure                         Value
============================== ==========================================
setup, func, SS / TT / FF      -38.0 / +134.2 / +214.7 ps
hold, func, SS / TT / FF       +33.8 / +17.0 / -3.9 ps
setup, shift, SS               +7,090 ps
clock arrival at SS (mean)     clk 377 ps, fab_clk 275 ps, reg_clk 166 ps
clock skew / port skew         93.6 ps / 47.5 ps (signoff's figures)
placed cells                   60,549 (7,838 um2), 16 macros
utilization                    58.9%
SLVT share                     4.95% (2,999 instances)
wire length                    537,014 um, 733,085 vias, none on M1, M8, M9
power (workload, TT)           80.3 mW, of which 65.0 mW SRAM (estimate)
static IR drop                 3.85% VDD, 3.72% VSS
============================== ==========================================

The SRAM power and every path through an SRAM rest on the macros' typical
views and the 1.5 mW a macro of the specification, so they are estimates.

5. Project scripts
==================

The following table gives the project's own checks on the same database.

====================================== ===================================
Script                                 Result
====================================== ===================================
scan shift simulation (routed netlist) PASS, 17 chains, 992 cycles
four-state reset simulation            14 passed, 0 failed
unit testbenches (FIFO, registers)     PASS
floorplan and scan check               47 passed, 0 failed
approved-cell report                   PASS, no cell off the list
bump feed points against the grid      match
====================================== ===================================

The clock report of the final database, from the flow's own extraction
with both corners loaded, is given below. It counts every clocked pin,
the SRAMs and the gated branches included, so its skew is larger than
signoff's figure.

.. code-block:: text

   clock     sinks  late at slow: min mean max    early at fast: min mean max
   clk        6948    351.4   402.6   490.7 ps       182.9   206.9   270.2 ps
                    skew   139.3 ps                 skew    87.3 ps
   fab_clk     578    267.9   294.8   304.2 ps       136.8   149.3   156.5 ps
                    skew    36.3 ps                 skew    19.7 ps
   reg_clk     130    167.8   179.1   184.3 ps        82.7    87.5    90.2 ps
                    skew    16.5 ps                 skew     7.5 ps
