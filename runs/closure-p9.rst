.. ============================================================================
.. closure-p9.rst : closure of the P8 misses by class, run P9
.. ============================================================================

=====================================
Run record: closure by class, run P9
=====================================

1. Run
======

Run P9 started from an empty work area in a clean clone of commit be2b72c
and ran ``make route`` with eight threads: synthesis, floorplan, placement
with the chains stitched by gating branch, clock tree, global route and
detailed route. The clone was then brought to commit b0175c4, which adds
the repair on routed parasitics (``make eco``), the hand-off views and the
new feed points, and changes no input of the stages already built, and ran
``make signoff`` with eight threads. That target redid nothing that was
built and went on from the routed database.

Every class of miss of run P8 (signoff-p8.rst) was traced to its cause on
P8's own databases before this run, and every justified fix went into it.
The tables below compare P8 and P9 at the same stage and with the same
script, unless a line says otherwise.

The sign-off run on P9 printed ``SIGNOFF FAIL spr (not signed off): 22
passed; failed: ir, drc, electrical, record; open: slack, clocks``. The ir
and electrical checks failed only because their P8 pending rows had nothing
left under them, and record only because the figures moved from P8's. The
misses that remain are given in the following table.

=========== ====================================================================
Check       Miss in run P9
=========== ====================================================================
slack       setup -40.9 ps at SS on 31 endpoints, the five worst listed all from
            ``rst_n`` (section 2);
            hold -6.1 ps at FF on 6 SRAM pins, after the repair's route
clocks      63.2 ps at TT on 1 of 7,640 clock pins (``u_desc_fifo.u_fifo.tail_ptr[2]``)
drc         M7.W.2, 28 markers: the new M7 straps are 0.8 um wide, the rule
            allows 640 nm
=========== ====================================================================

A second run on the same database with the pending list of these misses and
``--record`` ended ``SIGNOFF OPEN spr (not signed off): 24 passed; open:
drc, slack, clocks`` and wrote runs/signoff.csv.

The scan shift simulation (17 chains, 992 cycles), the reset simulation (14
passed), the unit benches, the floorplan check (47 passed), the view check
and the approved-cell report passed.

2. Setup on clk at SS
=====================

P8 missed by 38.0 ps on 58 endpoints, on the list rebuild from
``u_ref_list.compact_shift`` into ``u_ref_list.g_next[*].entry_data``. The
AO21x1 of the worst path drives net ``_27749_``, which runs 58 um east to
the next-list entry. The flow's estimate on global-route parasitics and the
routed extraction of that net compare as follows (P8).

========================= ================ =================
Net ``_27749_``           estimate (GRT)   routed extraction
========================= ================ =================
wire length               62.1 um          60.4 um
wire capacitance          11.16 fF         14.43 fF, 10.50 of it coupling
slew at the driver        181.7 ps         233.0 ps
path slack                +13.8 ps         -38.0 ps
========================= ================ =================

The routed extraction equalled sign-off's SPEF, so the miss lay between
the estimate and the extraction. Over all nets of P8 the routed wire
capacitance was 5 to 9% above the estimate (median ratio 1.056 at 2 to
5 fF, 1.079 at 10 to 20 fF, 1.086 above 20 fF), mostly coupling in the
dense channels. flow/set_rc.tcl therefore raises the platform's wire
capacitance on M2 to M7 by 8% for every estimate of placement, the tree
and global routing. The next-list entries spread 86 um on average from
their source, because they also feed the current list. That placement was
left as it is. The rest is mended by the repair on routed parasitics
(section 7), which on P8's database cleared the miss with 24 resized
cells, 21 of them Vt swaps.

The setup results at SS are given in the following table (sign-off command,
unless the flow's repair report is named).

=================================== ================ ======================
Setup at SS                         P8               P9
=================================== ================ ======================
list rebuild into the next list     -38.0 ps         met
routed, before the repair (flow)    -38.0 ps         -29.4 ps, TNS -212 ps
after the repair (flow)             not run          +2.5 ps
sign-off, worst                     -38.0 ps         -40.9 ps (``rst_n``)
=================================== ================ ======================

The sign-off miss of P9 lies on a path that the flow never timed at the
core period. The SDC bounds ``rst_n`` to the core reset synchronizer by one
``reg_clk`` period, and the SDC that the floorplan wrote (2_floorplan.sdc)
carries that bound with its ``-to`` list dropped, as ``set_max_delay 10000
-from rst_n``. Every later stage read that file first, so each path from
``rst_n`` had 10 ns in the flow, and its buffer tree grew to 0.5 ns. The
repair report therefore read +2.5 ps where sign-off reads -40.9 ps. The fix,
not yet made, is to read the project's SDC afresh at each stage, or to
reset the paths from ``rst_n`` before reading it.

3. Setup on fab_clk
===================

P8 missed by 5.7 ps at ``fab_in_data[255]``, a path that carried hold
buffers. The tree had balanced both strips, and the first stage was
clocked 5 ps after the mean arrival that the input budget counts from
(146.8 ps against 136.8 ps for the second stage at FF, placement
parasitics). With the minimum input delay of 0 every input then needed
hold buffers, 838 of them on ``fab_in_data`` and ``fab_in_tag``.
flow/post_cts.tcl now puts two BUFx2 ahead of the second stage's clock
gate, which delays that strip by 22 ps at FF and 41 ps at SS (P8's tree,
placement parasitics). The first stage then sits before the mean, and the
middle leg gains the same time.

The flow's clock report (routed, late at SS) puts the ``fab_clk`` registers
at 248.2 to 320.6 ps, mean 297.6 ps, and sign-off's port skew check passed
in every corner. No ``fab_clk`` path is among the setup paths that the
sign-off report lists as failing. The buffers on the
fabric inputs fell from 838 to 491 (section 8), fewer than the offset was
meant to give, because the first stage's own gated branch still arrives
late against its ungated valid flop.

4. Hold at FF
=============

P8 missed by 3.9 ps on ``wd_in[28]`` of chroma banks 0 and 1. The flow
repaired hold with a 15 ps margin on estimated parasitics, and the routing
moved these two pins past it. The margin is now 6 ps (section 8), and the
repair on routed parasitics mends what the routing moves.

Hold at FF in P9 read -4.2 ps before the repair and +2.8 ps after it in the
repair's own session, but the incremental route moved four SRAM pins to
-6.1 ps (chroma banks 0 and 1 ``wd_in[27]`` and ``[29]``, luma slot 0 bank 0
``addr_in[3]``, slot 1 bank 1 ``wd_in[15]``), which sign-off confirmed. Each
is launched by an LVT flop next to an SRAM whose clock arrives 42 ps after
the flop's. flow/vt_swap.tcl, written after this run, swapped the four
launching flops to RVT on a copy of the repaired database: hold -6.1 to
+3.0 ps at FF, setup +2.5 ps at SS unchanged (flow's figures).

5. Data slew
============

P8 had 97 pins above the 320 ps limit at SS, worst
``u_passthru.stage2_data[206]/D`` at 0.419 ns. Each is a middle-leg net of
the pass-through: a BUFx3 in the west strip drives 160 um of wire straight
to the stage 2 flop in the east strip, over the macro row. The estimate had
put that wire within the limit. Three changes act on the leg: repair now
aims 20% under the slew limit and 10% under the capacitance limit
(``SLEW_MARGIN``, ``CAP_MARGIN``), global routing assigns critical nets to
the less resistive upper layers (``ENABLE_RESISTANCE_AWARE``), and the
harder derating of M2 and M3 (section 9) moves long wires up. No repeater
was placed in the macro row. The congestion maps of global routing before
and after are runs/congestion-p8.png and runs/congestion-p9.png. Their
colour is demand against the derated capacity of each layer, so P9's map
reads hotter on M2 and M3 by design.

Sign-off's electrical check passed in every corner on P9, and the flow's
repair report found no slew or capacitance violation on the routed
extraction, against 97 pins over the limit in P8.

6. Clock slew and static drop
=============================

P8 had 62.9 ps of clock slew at TT on two leaves of
``u_ref_list.g_next[13]``, against 60 ps. The list's clock gates sat 26 to
30 um west of their registers, and each gate was an ICGx1. Every gate is
now moved to the centroid of its registers after placement (23.6 um on
average in P9) and upsized to ICGx2 before the tree.

The static drop of P8 was 3.85% on VDD and 3.72% on VSS, at the middle of
the macro row. The macros' own nodes sat within 2 mV of the cells beside
them, so the drop lay across the M8 and M9 mesh, whose 1.6 um straps at
21.6 um per rail give 5.4 ohm per square. The grid now has 2.0 um straps at
5.4 um on M8 and M9 (1.08 ohm per square), 0.8 um M7 straps at 10.8 um and
M5 straps of each macro's own at 2.16 um (specification, section 10.3).
Rebuilt on P8's routed database with the same bumps and power, this grid
dropped 1.11% on VDD and 1.42% on VSS (a project experiment with
OpenROAD's solver, not the sign-off command).

The results are given in the following table (sign-off command).

========================== ===================== =====================
Figure                     P8                    P9
========================== ===================== =====================
clock slew at TT, worst    62.9 ps on 2 pins     63.2 ps on 1 pin
static drop VDD / VSS      3.85% / 3.72%         1.03% / 1.12%
power on the workload, TT  80.3 mW               80.2 mW
========================== ===================== =====================

The remaining clock pin (``u_desc_fifo.u_fifo.tail_ptr[2]``) is not on a
list gate. The M7 straps of 0.8 um break M7.W.2, so flow/pdn.tcl now draws
them 0.544 um at the same pitch. That grid has not been run through the
flow; rebuilt on P8's routed database, it dropped 1.19% on VDD and 1.47% on
VSS in the project's experiment.

7. Repair on routed parasitics
==============================

``make eco`` runs flow/eco.tcl in three sessions between detailed routing
and fill. The first extracts the routed database and reports it, the
second reads that extraction into each corner, repairs slew, setup and
hold, legalizes only new and resized cells (the others are locked),
destroys the wires of their nets and routes again, and the third extracts
and reports the result. Extraction and routing share no session: on a
small design, a route after an extraction in the same session left pins
unvisited and thousands of violations on nets that were not touched, and
with the extraction in a session of its own the same change routed clean.
The stage's report (5_2_eco.rpt) of P9 reads as follows.

.. code-block:: text

   before  slow setup -29.4 ps tns -212.1 ps hold 5.5 ps  fast setup 238.0 ps hold -4.2 ps  slew 0 cap 0
   changed 15 cells (new or resized), removed 0, rerouted 36 nets
   after   slow setup   2.5 ps tns    0.0 ps hold 18.8 ps  fast setup 238.0 ps hold -6.1 ps  slew 0 cap 0

The repair resized 6 cells (5 Vt swaps, 1 upsize) for 18 setup endpoints and
inserted 9 hold buffers for 15 hold endpoints. Its route took 66 minutes
(first pass 1,038 violations, none after the sixth), because every pass of
the router visits the whole block. The session timed the ports before
reading the extraction, a weakness that flow/vt_swap.tcl does not share.

8. Clock tree and the cost of hold
==================================

P8 carried 8,840 hold buffers, all BUFx2. Over half served scan shift
links, and 2,923 of its 7,623 shift links crossed between two gated
branches, whose arrivals differed by up to 21 ps at FF. A further 2,244
links took one buffer only for the 15 ps margin. The chains now take the
free registers first and then one clock gate's registers after another,
the gates sit on their registers, and the margin is 6 ps. The buffers by
the paths they serve, on the detailed-routed databases, are given in the
following table.

==================================== =============== ===============
Hold buffers                         P8              P9
==================================== =============== ===============
inserted after the tree              8,520           2,751
inserted at global route             320             9
scan shift only (QN to SI)           4,837           63
SI shared with functional fanout     899             25
SRAM inputs                          1,749           1,689
input port to flop D                 1,300           957
flop to flop D                       55              26
shift links across gated branches    2,923           97
==================================== =============== ===============

The SRAM inputs need about 50 ps of hold at every corner and keep their
buffers. Of the port buffers, ``fab_in_data`` and ``fab_in_tag`` fell from
838 to 491; the rest serve ``desc_data``, ``pix_data`` and their input
buffers. The clock report of flow/clock_report.tcl after the tree, on
placement parasitics with the same wire RC for both runs, is given in the
following table.

================================ ====================== ======================
After the tree                   P8                     P9
================================ ====================== ======================
clk at SS, min / mean / max      392.6 / 446.7 / 522.2  390.9 / 437.1 / 505.0
clk spread, SS / FF              129.6 / 73.9 ps        114.1 / 67.2 ps
fab_clk at SS, min / mean / max  287.2 / 312.1 / 316.6  287.3 / 336.1 / 359.5
reg_clk spread, SS               17.9 ps                16.5 ps
================================ ====================== ======================

The ``fab_clk`` spread is the second stage's offset of section 3.

The placed standard cells (taps, fill and decap apart) and the clock
figures of the routed block are given in the following table.

=============================== ================ ================
Routed block                    P8               P9
=============================== ================ ================
synthesized cells               50,564           50,564
standard cells                  60,549           55,123
cell area                       7,838 um2        7,478 um2
utilization                     58.9%            57.3%
SLVT share                      4.95%            5.55%
clk late at SS, mean / spread   402.6 / 139.3 ps 392.2 / 96.9 ps
clk early at FF, spread         87.3 ps          51.5 ps
clock skew (sign-off)           93.6 ps          90.2 ps
port skew (sign-off)            47.5 ps          43.7 ps
=============================== ================ ================

9. Detailed routing
===================

P8's router took 2 h 14 min, with 35,009 violations after the first pass,
57% of them on M2 and 24% on M3. Global routing had derated M2 to M7 by a
flat 12% and loaded M2 to 43% and M3 to 37% of capacity, against 3% on M7.
The router's coordinate reports (from pass 5 on) put 76% of the remaining
violations in the south-west corner, where the west strip's lower end comes
within 3.1 um of ``u_luma_slot0_bank0`` and 314 of the 1,167 cells were
hold buffers on the fabric inputs, and 19% west of the north descriptor
FIFO, among hold buffers on its SRAM inputs. Global routing now derates M2
by 65%, M3 by 50%, M4 by 20% and M5 to M7 by 12%, and the hold buffers of
section 8 are gone from both spots. The router's figures are given in the
following table.

================================ ================== ==================
Detailed route                   P8                 P9
================================ ================== ==================
global-route demand, M2 / M3     248,365 / 277,279  110,735 / 221,306
global-route demand, M7          13,519             55,888
global-route wirelength          636,766 um         698,801 um
violations after pass 0          35,009             19,670
  on M2 / M3                     19,919 / 8,366     8,871 / 3,165
violations after pass 1 / 2      10,307 / 8,221     3,130 / 2,302
last pass (numbered from 0)      32nd               6th
time                             2 h 14 min         1 h 38 min
peak memory                      22.9 GB            26.7 GB
routed wirelength                537,587 um         576,010 um
================================ ================== ==================

10. Not done or unchecked
=========================

- No run went through the Vt swaps, fill and sign-off, and no run used the
  0.544 um M7 straps or a fix of the ``rst_n`` bound.
- The drop of the corrected grid was solved only by the project's own
  experiment on P8's database.
- The repair stage reads the SDC before the extraction (section 7).
- The congestion pictures were made by routing the global-route databases
  again in a session of their own, with each run's layer derating.
