.. ============================================================================
.. closure-p10.rst : run P10, the first full sign-off pass
.. ============================================================================

=======================
Run P10: sign-off pass
=======================

Run P10 built the frozen RTL from an empty work area with ``make signoff
NUM_CORES=8`` in a clean clone, on a work area under /var/cache. Synthesis
to detailed routing ran at 338af7f. The repair on routed parasitics stopped
twice and was changed between the attempts (section 3). The stages from that
repair to the end then ran at 4ffa736, reusing the earlier stages by their
content stamps. Every check of the sign-off command passed. The run still
ended SIGNOFF FAIL, because the pending list held the three rows of run P9
(slack, clocks, drc) with nothing failing under them, and runs/signoff.csv
held P9's figures. The list was removed at 3e2642d, and a ``--record`` run
at that commit on the same work area rewrote runs/signoff.csv.

1. Results
==========

The following table compares the figures of P9 and P10. All are the
sign-off command's, except the two rows marked as the flow's.

=============================== ======================== ========================
Figure                          P9                       P10
=============================== ======================== ========================
setup at SS, worst              -40.9 ps (``rst_n``)     +0.5 ps
hold at FF, worst               -6.1 ps                  +2.5 ps
shift mode setup at SS          +7,001 ps                +7,106 ps
clock slew at TT, worst         63.2 ps                  49.3 ps
clock skew / port skew          90.2 / 43.7 ps           83.4 / 37.3 ps
DRC                             28 markers (M7.W.2)      0
static IR drop, worst rail      1.12%                    1.13%
power on the workload (TT)      80.2 mW                  79.8 mW
placed standard cells           55,123                   54,192
utilization                     57.3%                    57.0%
wire length                     574,863 um               555,135 um
hold buffers (flow)             2,760                    1,889 (1,861 + 28)
detailed route (flow)           1 h 38 min               1 h 20 min
=============================== ======================== ========================

The scan shift simulation (17 chains), the reset simulation (14 passed), the
unit benches, the floorplan check, the view check, the approved-cell report
(no cell off the list) and flow/check_sdc.py passed in the same ``make
signoff``.

2. Causes fixed since P9
========================

**rst_n bound.** flow/scan_swap.tcl destroys each flop and builds its scan
twin. OpenSTA drops a destroyed pin from every exception that names it and
keeps the rest, so the bound from ``rst_n`` to the core reset synchronizer
became ``set_max_delay 10000 -from rst_n``. The fault was reproduced by
rebuilding one instance in a session and writing the SDC. The swap now
removes each pin exception of the project SDC by its ``-from`` and reads it
again on the new pins. flow/check_sdc.py checks every stage's SDC for those
exceptions. It fails on P9's 2_floorplan.sdc and passed on all five stage
SDC files of P10. The reset tree was then repaired with the rest of the
logic, and no ``rst_n`` path is among P10's worst.

**Clock slew.** P9's slowest clock pins hung on ``clknet_leaf_95_clk_regs``,
a BUFx12 leaf with six register pins and both descriptor FIFO macros. Each
SRAM clock pin loads 25 fF. At SS the leaf gave 90 ps and at TT 63.2 ps.
flow/post_cts.tcl now gives each SRAM its own BUFx12 beside the macro,
driven by the net that drives the nearest register leaf. The worst clock pin
of P10 reads 49.3 ps at TT.

**M7.W.2.** The M7 straps are 0.544 um wide. DRC passed with no marker.

**Port budgets in the repair.** flow/eco.tcl now reads the extraction before
the SDC, so that each port budget takes the routed mean arrival.

3. Repair on routed parasitics
==============================

The repair session found 12 setup endpoints at SS (-18.9 ps, TNS -78.2 ps)
and hold at FF of -7.1 ps. Its first setup move stopped with:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place14506/Y' and net 'net14504' at grid (90345, 110865): found route to
   1 pins, expected 8

A new global route of the block before the repair (commit a4fba02) gave the
same error on the same net, so the cause is not the guides stored in the
database. The net is an ordinary nine-pin net of a placement buffer, and
the cause inside the resizer was not found. flow/eco.tcl (4ffa736) now
records a repair that stops so in 5_2_eco.rpt and goes on. P10's repair
therefore changed no cell, and no net was routed again. flow/vt_swap.tcl
took the misses on the routed database without new wires: 45 logic cells
to SLVT for setup and 9 cells to RVT for hold.

.. code-block:: text

   before   slow setup   -18.9 ps  fast hold   -7.1 ps
   setup  _58114_   NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL, slack -18.9 -> -6.3 ps
   hold   u_sample_buffer.chroma_wdata\[3\]\[29\]$_DFF_P_   SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, slack -7.1 -> 2.5 ps
   after    slow setup     0.5 ps  fast hold   -4.6 ps

The swap session had both corners loaded, and its fast-corner hold of -4.6
ps sat on four input-port buffers. Sign-off, with one corner a session, read
+2.5 ps, and a session of the project with only the FF libraries loaded read
the same +2.5 ps.

4. Weak points
==============

- Setup at SS is met by 0.5 ps. The worst path runs from
  ``u_ref_list.compact_reuse[19]`` through the list rebuild to
  ``u_ref_list.g_next[4].entry_data[13]``, 22 cells deep, whose capture
  clock passes the entry's clock gate.
- The repair on routed parasitics did not run in P10 (RSZ-0074). A later
  run whose misses Vt swaps cannot take would need that repair.
- Hold at FF is met by 2.5 ps on SRAM write-data pins, with the SRAMs'
  typical-only timing views (an estimate).

5. Report excerpts
==================

Sign-off's worst setup path at SS (func), its end:

.. code-block:: text

     17   18.1779    0.1194    0.0758    1.1956 ^ place14300/Y (BUFx2_ASAP7_75t_L)
      1    4.1846    0.0546    0.0669    1.2625 ^ _65455_/Y (AO221x1_ASAP7_75t_SL)
      1    2.9819    0.0368    0.0599    1.3223 ^ _65456_/Y (OA211x2_ASAP7_75t_R)
      1    5.5216    0.0887    0.0641    1.3864 ^ _65457_/Y (AO21x1_ASAP7_75t_R)
      1    2.4509    0.0361    0.0342    1.4206 ^ _65459_/Y (AO21x1_ASAP7_75t_SL)
                     0.0361    0.0005    1.4211 ^ u_ref_list.g_next[4].entry_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                         1.4211   data arrival time
                                         1.4216   data required time
                                         0.0005   slack (MET)

Sign-off's worst hold path at FF (func), its end:

.. code-block:: text

     1   25.6083    0.0215    0.0344    0.2255 ^ clkbuf_sram_5/Y (BUFx12_ASAP7_75t_L)
                    0.0169    0.0027    0.2281 ^ u_sample_buffer.u_chroma_bank1.u_macro/clk (fakeram7_256x32)
                                        0.2705   data required time
                                       -0.2730   data arrival time
                                        0.0025   slack (MET)

Global routing (5_1_grt.log), with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              211282        110112           52.12%             0 /  0 /  0
   M3              431385        212199           49.19%             0 /  0 /  0
   M4              505904        247896           49.00%             0 /  0 /  0
   M5              597694        155892           26.08%             0 /  0 /  0
   M6              466119        196665           42.19%             0 /  0 /  0
   M7              472688         51174           10.83%             0 /  0 /  0
   Total          2685072        973938           36.27%             0 /  0 /  0

Utilization and cells (flow/cell_report.py on 6_final.odb):

.. code-block:: text

   standard cells      54192 (no tap, fill or decap)
     LVT               13775
     RVT               37316
     SLVT              3101 (5.72%, cap 28%)
   macros              16
   cell area           7411.2 um2
   tap area            146.4 um2
   macro area          5658.0 um2
   utilization         57.01% (cells, taps and macros over the core)
   cells off the list  0

The layout pictures runs/floorplan.png and runs/routed.png are P10's.
