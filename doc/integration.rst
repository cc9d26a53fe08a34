.. ============================================================================
.. integration.rst : integration notes of the spr block
.. ============================================================================

=====================================
Myrtlet-SPR integration notes
=====================================

1. Overview
===========

``spr`` is delivered as one flat ASAP7 hard block of 171.018 x 143.370 um
with 16 SRAM macros. It runs on three mutually asynchronous clocks (``clk``
at 900 MHz, ``fab_clk`` at 1.0 GHz and ``reg_clk`` at 100 MHz), and its
289-bit fabric bus crosses the die from the west edge to the east edge. The
figures below are those of run P10, the release candidate, which took the
frozen RTL from an empty work area to a routed database, closed its last
timing misses with Vt swaps on the routed database, built the hand-off views
and ran the sign-off command on it. Every check of the sign-off command
passed on run P10. Section 10 lists the items that remain open in this
release. Release 1.1 is this layout with the latency fix entered as a
functional ECO, and section 11 gives what differs in it. Section 12 gives
the state of release 2.0, which is laid out but not yet released. Signal
behaviour, formats and registers are given in the Myrtlet-SPR integration
interface.

2. Ports
========

2.1 Placement
-------------

Signal pins are placed on the die edge, on M4 for the west and east edges
and on M5 for the north and south edges. The fabric pins are held within
10 um of the macro row, at the height of the pass-through strips. The edge
of each group and the span of its pins in run P10 are given in the following
table.

==================== ============================================== ===== ===== ===================
Group                Ports                                          Edge  Layer Span in P10 (um)
==================== ============================================== ===== ===== ===================
Fabric input         ``fab_clk``, ``fab_rst_n``, ``fab_in_*``       west  M4    y 55.692 to 83.532
Fabric output        ``fab_out_*``                                  east  M4    y 60.012 to 87.660
Core, register, scan ``clk``, ``rst_n``, ``desc_*``, ``pix_*``,     north M5    x 77.676 to 170.220
                     ``reg_*``, ``scan_en``, ``scan_in``,
                     ``scan_out``
Sample               ``smp_*``                                      south M5    x 81.612 to 89.388
Supply               ``VDD``, ``VSS``                               top   M9    section 6.1
==================== ============================================== ===== ===== ===================

Pin positions are chosen by the flow within these rules and can move from
one layout to the next. The LEF abstract of the delivered layout is the
reference for them.

2.2 Timing budgets
------------------

Every input and output delay is referenced to the clock as it arrives at
the block's own registers. Each constraint names the register clock pin
whose arrival is nearest the mean arrival of its clock, and the budgets
below therefore leave out the block's insertion delay. They hold when the chip's flop
at the far end of each path is clocked at the same time as the block's
registers, that is, with the chip's tree balanced to the insertion delay of
section 3.2.

The constraints assume a ``BUFx2_ASAP7_75t_L`` driving every input, 4 fF on
every output and 10 fF on the fabric outputs. Every minimum delay is 0. The maximum
delays of ``func`` mode and the time left inside the block (period less the
external delay and the setup uncertainty) are given in the following table.

================ ========================================== =========== ====== ====== ==============
Interface        Ports                                      Clock       Input  Output Left inside,
                                                                        (ps)   (ps)   in / out (ps)
================ ========================================== =========== ====== ====== ==============
Descriptor       ``desc_valid``, ``desc_data`` in,          ``clk``     420    420    658 / 658
                 ``desc_ready`` out
Pixel            ``pix_valid``, ``pix_data`` in,            ``clk``     420    420    658 / 658
                 ``pix_ready`` out
Sample           ``smp_ready`` in, ``smp_valid``,           ``clk``     450    450    628 / 628
                 ``smp_data``, ``smp_tag`` out
Core reset, test ``rst_n``, ``scan_en``                     ``clk``     420    n/a    658
Register         ``reg_*``                                  ``reg_clk`` 4,000  4,000  5,700 / 5,700
Fabric input     ``fab_in_*``, ``fab_rst_n``                ``fab_clk`` 550    n/a    420
Fabric output    ``fab_out_*``                              ``fab_clk`` n/a    500    470
Scan, core       ``scan_in[0]`` to ``[13]`` and their       ``clk``     420    450    658 / 628
                 ``scan_out``
Scan, fabric     ``scan_in[14]``, ``[15]`` and their        ``fab_clk`` 420    450    550 / 520
                 ``scan_out``
Scan, register   ``scan_in[16]``, ``scan_out[16]``          ``reg_clk`` 420    450    9,280 / 9,250
================ ========================================== =========== ====== ====== ==============

In ``shift`` mode every port has 2,000 ps of input and output delay against
its own clock at a 10 ns period, with 300 ps of setup uncertainty.

3. Clocks
=========

3.1 Periods and relations
-------------------------

The three clocks are mutually asynchronous in both modes. Their periods and
uncertainties, and the number of sinks in run P10, are given in the
following table.

=========== ========== =========== ============= ============ ====================
Clock       Func (ps)  Shift (ps)  Setup unc.    Hold unc.    Sinks in P10
                                   func (ps)     (ps)
=========== ========== =========== ============= ============ ====================
``clk``     1,111      10,000      33            8            6,932 flops, 16 SRAMs
``fab_clk`` 1,000      10,000      30            8            578 flops
``reg_clk`` 10,000     10,000      300           8            130 flops
=========== ========== =========== ============= ============ ====================

The setup uncertainty is 300 ps on every clock in ``shift`` mode. Every
crossing is a synchronizer or a held-data transfer qualified by one. Each
crossing is bounded by a maximum delay that ignores clock latency, and hold
is not checked across it. The bounds are given in the following table.

================================== ========= ========== ==================================
Crossing                           Func (ps) Shift (ps) What crosses
================================== ========= ========== ==================================
``clk`` to ``reg_clk``             1,111     10,000     status request, held status data
``reg_clk`` to ``clk``             1,111     10,000     CTRL enable, status acknowledge
``fab_clk`` to ``reg_clk``         1,000     10,000     fabric reset state
``rst_n`` to its synchronizer      10,000    10,000     core reset state for STATUS bit 1
``fab_rst_n`` to its synchronizer  10,000    10,000     fabric reset state for STATUS bit 2
================================== ========= ========== ==================================

No path from ``clk`` or ``reg_clk`` enters the ``fab_clk`` domain.

3.2 Insertion delay and skew
----------------------------

The insertion delay that the block presents is the mean clock arrival over
its registers, measured from the clock port. Port skew is the largest
distance of a port register's arrival from that mean. The sign-off
command's figures of run P10 are given in the following table.

=========== ======================= ===================== =========
Clock       Mean arrival (ps)       Port skew (ps)        Port
            SS / TT / FF            SS / TT / FF          registers
=========== ======================= ===================== =========
``clk``     366.8 / 266.3 / 210.4   34.3 / 24.1 / 19.8    1,117
``fab_clk`` 273.3 / 197.7 / 154.3   37.3 / 27.3 / 21.0    578
``reg_clk`` 157.9 / 114.9 / 90.3    8.6 / 6.4 / 5.1       130
=========== ======================= ===================== =========

Stage 2 of the pass-through is clocked later than stage 1 on purpose, by
two buffers ahead of its clock gate (section 5). Stage 1 then sits before
the mean arrival of ``fab_clk`` and stage 2 after it. In run P10 the data
and tag flops of stage 2 were clocked 39.9 ps after those of stage 1 at SS,
27.9 ps at TT and 20.7 ps at FF. The largest port skew of
``fab_clk`` is that of ``u_passthru.stage1_valid``, and it stays within the
limit of 50 ps (Myrtlet-SPR string and palette reconstruction unit
specification, section 11.1).

The flow's clock report of run P10 counts every clocked pin, the SRAMs and
clock gates included, with the late arrival at the slow corner and the
early one at the fast corner. Its figures are given in the following table.
Its spread is the range of arrivals, which is wider than the sign-off
command's clock skew (83.4 ps in run P10). The ``fab_clk`` spread includes
the delay of stage 2. Each SRAM clock pin is driven by a ``BUFx12`` of its
own beside the macro, at the leaf level of its tree (Myrtlet-SPR string and
palette reconstruction unit specification, section 11.1).

=========== ====== ======================== ======== ======================== ========
Clock       Sinks  Late at SS (ps)          Spread   Early at FF (ps)         Spread
                   min / mean / max         (ps)     min / mean / max         (ps)
=========== ====== ======================== ======== ======================== ========
``clk``     6,948  353.5 / 391.3 / 443.5    90.0     180.3 / 196.8 / 228.3    48.0
``fab_clk`` 578    249.8 / 292.5 / 318.2    68.3     125.6 / 143.9 / 156.1    30.5
``reg_clk`` 130    160.0 / 169.8 / 174.6    14.6     79.3 / 83.9 / 86.1       6.7
=========== ====== ======================== ======== ======================== ========

4. Resets
=========

Every reset is active low, must be asserted and released synchronously to
its own clock, and clears its own domain only. The resets can be applied in
any order, with traffic in flight. The minimum lengths (Myrtlet-SPR string
and palette reconstruction unit specification, section 2.1) and what each
reset clears are given in the following table.

============= =========== ============== ================= ======================================
Reset         Clock       Minimum length Outputs held low  Cleared
============= =========== ============== ================= ======================================
``rst_n``     ``clk``     40 cycles      ``desc_ready``,   descriptors not yet taken, the open CTU
                          (44.4 ns)      ``pix_ready``,    and CU, the reference list, the
                                         ``smp_valid``     buffered pixels, every CTU not yet sent
                                                           in full, the status request and its
                                                           unsent causes
``fab_rst_n`` ``fab_clk`` 40 cycles      ``fab_out_valid`` the valid bits of both pass-through
                          (40 ns)                          stages (up to two beats)
``reg_rst_n`` ``reg_clk`` 4 cycles       ``reg_ack``       the register file (CTRL reads 1, CAUSE
                          (40 ns)                          and ``reg_rdata`` read 0), its
                                                           synchronizers, an access in progress
============= =========== ============== ================= ======================================

``rst_n`` must last 40 cycles so that the register domain sees it through
its synchronizer. It leaves CTRL, CAUSE and the held status data as they
are. ``fab_rst_n`` keeps the tag and data stages, which have no reset. After
``rst_n`` the descriptor stream must restart with a CTU start.

5. Pass-through
===============

The fabric bus (valid, 32-bit tag, 256-bit data) passes through two flop
stages on ``fab_clk`` and appears at the outputs two cycles after its input.
Stage 1 is fenced in a strip along the west edge and stage 2 in a strip
along the east edge, and the middle leg crosses the die between them. The data and tag
flops of each stage sit behind a clock gate enabled by the valid bit at its
input.

Stage 2 is clocked about 41 ps at SS and 22 ps at FF after stage 1 by two
buffers ahead of its clock gate, as estimated by the flow on placement
parasitics. The delay measured in run P10 is given in section 3.2. The
middle leg gains that time for setup and gives it up for hold, and the
output leg is launched that much later. The budget of each leg and its
worst slack in run P10 (``func`` mode, setup at SS, hold at FF) are given
in the following table.

=================== =============================== ======================= =========== ==========
Leg                 Path                            Budget (ps)             Setup (ps)  Hold (ps)
=================== =============================== ======================= =========== ==========
Input               ``fab_in_*`` to stage 1         1,000 - 550 - 30 = 420  +118.1      +10.0
Middle              stage 1 to stage 2              1,000 - 30 = 970        +553.3      +42.0
Output              stage 2 to ``fab_out_*``        1,000 - 500 - 30 = 470  +99.9       +55.9
=================== =============================== ======================= =========== ==========

The middle budget is before clock-to-Q and setup, and before the delay of
stage 2. Its worst setup path in run P10 ends at ``stage2_data[180]``, and
the enable of the stage-2 clock gate has +571.5 ps. Its worst hold path runs
from ``stage1_data[177]`` to ``stage2_data[177]``. The reset input
``fab_rst_n`` has +49.1 ps of setup at SS, to the valid bit of stage 2.

6. Power connection
===================

6.1 Supply pins
---------------

``VDD`` and ``VSS`` are pins on the M9 straps of the grid, which run north
and south over the full core height. The grid has rails on M1 and M2 and
core straps on M5 and M6. Each macro has M5 straps of its own at a 2.16 um
pitch over its M4 supply bars. Straps of 0.544 um on M7 at a 10.8 um pitch
join M6 to the mesh, which has 2.0 um straps on M8 and M9 at a pitch of
5.4 um for each rail, the two rails alternating. The strap table is given in
the Myrtlet-SPR string and palette reconstruction unit specification,
section 10.3. Signals use M1 to M7 only. The M9 pins of run P10 are given in
the following table.

======= ======= ========== ========== ====================== =====================
Net     Straps  Width (um) Pitch (um) Strap centres x (um)   Extent y (um)
======= ======= ========== ========== ====================== =====================
``VDD`` 30      2.0        5.4        10.26 to 166.86        2.151 to 141.219
``VSS`` 30      2.0        5.4        7.56 to 164.16         2.151 to 141.219
======= ======= ========== ========== ====================== =====================

The M7 straps are within rule M7.W.2 (M7 at most 640 nm wide), and DRC
found no marker on run P10.

6.2 Feed points
---------------

The grid is fed at the chip's bumps over the block (Myrtlet-SPR string and
palette reconstruction unit specification, section 10.3). The bumps of each
rail lie on their own 50 um square grid, and the VSS grid is offset from the
VDD grid by half a pitch in both axes. A bump's 16 um pad lands on the
nearest M9 strap of its rail and feeds it at points 4 um apart along the
pad. Points beyond the end of a strap are dropped. The feed points assumed
by sign-off are written by the flow from the M9 straps of the routed
database, and ``make reports`` checks them against it. In run P10 they
matched the routed database. The bumps and points of run P10 are given in
the following table.

======= ========== ======================= ========== ============
Rail    Pitch (um) First bump from die     Bumps      Feed points
                   corner, x and y (um)    over block
======= ========== ======================= ========== ============
``VDD`` 50         10                      12 (4 x 3) 56
``VSS`` 50         35                      9 (3 x 3)  42
======= ========== ======================= ========== ============

The chip must place its bumps on these grids, or the static drop of
section 6.3 no longer applies.

6.3 Current and static drop
---------------------------

Power was computed at TT in ``func`` mode with the activity of the bench's
workload run, and the static drop was solved at 0.7 V with that power on
each instance.
The figures of run P10 are given in the following table.

=============================== ======================================
Figure                          Run P10
=============================== ======================================
total power                     79.8 mW, about 114 mA at 0.7 V
SRAM power (estimate)           65.0 mW, of which 24.0 mW is the
                                1.5 mW assumed for each of the 16
                                macros
standard-cell power             14.9 mW (clock 4.83, sequential 4.75,
                                combinational 5.28)
worst static drop, VDD          7.5 mV, 1.08% (average 1.95 mV)
worst static drop, VSS          7.9 mV, 1.13% (average 2.26 mV)
limit                           3% on each rail
=============================== ======================================

Both rails are within the limit. The worst drop of each rail lies at the
west edge, by the stage-1 strip of the pass-through, and not at the macro
row. For VDD it is at the clock buffer ``clkbuf_1_0__f_u_passthru.stage1_clk``
(x 6.9 um, y 55.9 um), and for VSS at the clock buffer
``clkbuf_leaf_7_u_passthru.stage1_clk`` (x 6.9 um, y 69.7 um).

7. Scan chains
==============

The block has 17 chains, which held all 7,640 flops in run P10. Each chain
holds flops of one clock, at most 500 of them, and runs from ``scan_in[i]``
to ``scan_out[i]``. The chains of run P10 are given in the following table.

============ =========== ============= =========
Chains       Clock       Flops a chain Inverting
============ =========== ============= =========
0 to 12      ``clk``     496           no
13           ``clk``     484           no
14, 15       ``fab_clk`` 289           yes
16           ``reg_clk`` 130           no
============ =========== ============= =========

Every scan flop shifts from its inverted output. A chain of odd length
therefore delivers the complement of the bit shifted in, which in run P10
applies to chains 14 and 15. The scan shift simulation of the routed netlist
of run P10 passed on all 17 chains (992 cycles).

``scan_en`` is static. It is 0 in ``func`` mode and 1 in ``shift`` mode. In
``shift`` mode it also forces every clock gate open, and every clock runs at
100 MHz. The flops are ordered by their placement, and the members and
order of each chain change with the layout. The test program must take them
from the delivered netlist.

8. Hand-off views
=================

The views of the block are built by ``make views`` from the final database
of a run, and the same target checks them against each other. They are
listed in the following table.

=============== ======================================================= ==============
View            How it is made                                          Corners, modes
=============== ======================================================= ==============
GDS             the flow's final layout with the cells and macros       n/a
                merged, copied unchanged
LEF abstract    abstract of the final database, with every layer that   n/a
                holds a shape obstructed over the whole outline, the
                signal pins of section 2.1, and ``VDD`` and ``VSS`` on
                their M9 straps
Netlist         routed Verilog netlist, written once without and once   n/a
                with supply pins, with taps, fillers and decaps left
                out
SPEF            the flow's extraction of the final database, one copy   SS, TT, FF
                a corner
SDC             each mode's constraints with the reference registers    ``func``,
                of section 2.2 written in as pins, the clocks           ``shift``
                propagated, and no sourced script
Liberty         timing model of the routed block with its SPEF, one     SS, TT, FF
                corner in each session with only that corner's
                libraries, from the delivered ``func`` SDC without
                ``set_driving_cell``, with ``VDD`` and ``VSS`` as
                supply pins
=============== ======================================================= ==============

ASAP7 ships one set of extraction rules, so the SPEF of every corner is the
flow's own extraction of the final database, and the corners differ in
their cells only. In run P10 it carried 101.6 pF of wire capacitance, the
same figure that sign-off extracted at every corner.

The timing models are written without a driving cell because the chip's own
driver would otherwise be counted twice, once inside the model's input arcs
and again at the chip level. The kit's clock-gate arcs carry a condition
under which the timer passes no clock edge once the test enable is held at
1, so the sessions that build the views read copies of the sequential
libraries without it. Otherwise the ``shift`` constraints would lose every
gated register from the mean arrival.

The delivered SDC names its reference pins directly, because the project's
constraints compute them with a Tcl procedure of the sign-off command that the
chip's tools do not have. The reference register of each clock is chosen
with all three corners loaded, as the one that lies nearest the mean arrival
at every corner, so one SDC serves them all. Sign-off picks the nearest
register at each corner on its own. The references of run P10 are given in
the following table.

=========== ======================================= =============================
Clock       Reference register                      Offset from the mean (ps)
                                                    SS / TT / FF
=========== ======================================= =============================
``clk``     ``u_regs.held_ctu_count[10]``           -0.9 / -0.3 / +0.9
``fab_clk`` ``u_passthru.stage1_data[98]``          -16.8 / -11.5 / -8.3
``reg_clk`` ``u_regs.shadow_error_count[7]``        +2.8 / +1.9 / +1.3
=========== ======================================= =============================

Because the two pass-through stages are clocked apart, no ``fab_clk``
register lies near the mean, and the delivered ``fab_clk`` budgets count
from a register that is up to 16.8 ps early.

``make views`` ends with a check of the views against the RTL and against
each other. It compares the ports of every view with the RTL, holds every
LEF pin to its edge and layer of section 2.1 and the supply pins to M9,
requires the obstruction of M1 to M7 to cover the outline, requires every
clock-to-output arc to be faster at FF than at TT and at TT than at SS,
finds every name of the SDC among the ports and the netlist's instances,
and compares the GDS with the flow's own. In run P10 every check passed, on
876 signal pins and 856 clock-to-output and tree arcs.

9. Figures resting on the SRAM views
====================================

The Liberty views of ``fakeram7_256x32`` and ``fakeram7_128x64`` have one
corner, typical at 0.7 V and 25 C. Sign-off loads that view at SS, TT and
FF, and both modes derate the macros by 10% early and late in place of the
5% on cells and nets. The kit ships no usable simulation model of the
128x64 macro, and both macros are simulated with the testbench's models. The
figures of run P10 that rest on these views are estimates and are given in
the following table.

=============================================== ==============================
Figure                                          Run P10
=============================================== ==============================
worst setup into a macro pin, SS                +117.6 ps (output FIFO,
                                                ``addr_in[5]`` from
                                                ``smp_ready``)
worst setup from macro read data, SS            +373.9 ps (luma slot 1 bank 0
                                                to the drain buffer)
worst hold into a macro pin, FF                 +2.5 ps (chroma bank 1,
                                                ``wd_in[29]``)
SRAM power, TT                                  65.0 mW of 79.8 mW
static drop                                     1.08% VDD, 1.13% VSS
=============================================== ==============================

The worst hold path of the block at FF ends at a macro pin, so its margin
of 2.5 ps rests on these views. The timing models of section 8 contain the
paths through the macros and carry the same estimate.

10. Open items
==============

Every check of the sign-off command passed on run P10. The repair on routed
parasitics found 12 setup endpoints at SS (worst -18.9 ps, TNS -78.2 ps) and
-7.1 ps of hold at FF, but its first setup move stopped on RSZ-0074 (a
global route that reached 1 of the 8 pins of one net). It changed no cell
and routed no net again. Vt swaps on the routed database then took the
misses without new wires, with 45 logic cells moved to SLVT for setup and 9
cells to RVT for hold. The sign-off results of the slack, clock and DRC
checks are given in the following table.

=========== ==================================================================
Check       Result in run P10
=========== ==================================================================
slack       Setup at SS is met by 0.5 ps, on the list rebuild from
            ``u_ref_list.compact_reuse[19]`` to
            ``u_ref_list.g_next[4].entry_data[13]``. Hold at FF is met by
            2.5 ps, at the SRAM write-data pin of the chroma bank 1 macro.
            No path from ``rst_n`` is among the worst.
clocks      Clock slew is 49.3 ps at TT against 60 ps, with no register clock
            pin over. Clock skew is 83.4 ps and port skew 37.3 ps.
drc         No marker. The M7 straps are drawn 0.544 um wide.
=========== ==================================================================

The following items stay open in this release:

* ``LANES`` 8 is not supported in this version. An implementation exists
  outside the release, but it changes the netlist at ``LANES`` 4, and a
  Yosys equivalence proof against the delivered netlist fails.
* Setup at SS is met by only 0.5 ps.
* The repair on routed parasitics stopped on RSZ-0074 in run P10. The cause
  was found later: the global router held no routes, because
  ``global_route -start_incremental`` does not load the database's guides,
  and loading them with ``grt::have_routes`` lets the repair run. The 1.0
  flow keeps its script, so a later layout needs the corrected repair.
* The SRAM timing rests on typical-only views and is an estimate
  (section 9).
* LVS ran on a reduced basis, because the kit has no LVS deck.

The latency under load is missed. With descriptors and pixels sent back to
back, the testbench's latency run finds issue cycles written up to 5 cycles
after the deadlines of section 7.6 of the Myrtlet-SPR specification at four
lanes. The causes lie in extra issue cycles at CU starts and after the tail
of a string, and in the chroma commit rule (runs/latency-under-load.rst).
With gaps on the descriptor stream the bound of 11 cycles holds. A system
that keeps the descriptor FIFO full therefore sees samples written later
than the specification states, while the throughput figure of 1,340 cycles
a CTU is unchanged. The fix is a functional ECO on this database (``make
latency``, run E1 in runs/eco-latency.rst), which release 1.1 carries
(section 11).
The latency records are written for four lanes, so the latency at ``LANES``
2 is not checked. Four
mutants survive the testbench. Two change no output that the testbench can
reach (staging probe valid, fetch request in the scan cycle), and one adds
reads only (chroma bank 1 enable stuck at 1). The tag queue's slot 1
push-and-pop fault needs three CTU tags queued at once, which the depth of
the output FIFO never allows.

LVS passed in run P10 on a reduced basis. The kit has no LVS deck, and LVS
traces the metal to the pins. DRC ran on 54 of the 270 windows of the die
and found no marker in a judged rule. Another 60,842 markers lie in 18 rules
that stock blocks also break, and these are not judged. The kit has no antenna rules, and the
antenna check is not applicable.

11. Release 1.1
===============

Release 1.1 is the layout of release 1.0 with the latency fix entered as a
functional ECO (``make latency``; README, section Latency ECO). Its
sign-off configuration is signoff/spr_eco.toml, and its views are built by
``make latency-views`` into build/flow/views_latency, the same set of files
as section 8 gives. The figures below are those of the sign-off command in
release run R1 (runs/release-r1.rst) unless a project script is named.

Unchanged. The sign-off command's ``frozen`` check holds the outline, the
ports, the pins, their order and the placement of the 1.0 database, with
the cells that the ECO removed, resized or moved listed as exceptions, and
it passed. Section 2.1 and sections 4 to 6 therefore hold for release 1.1
as given, and so do the clocks and crossings of section 3.1. The timing
budgets of section 2.2 are written for 1.1 into the SDC of its views, from
the 1.1 database's own clock arrivals.

Behaviour. The latency under load meets section 7.6 of the Myrtlet-SPR
specification at four lanes with descriptors and pixels back to back, and
the workload run takes 1,276 cycles a CTU in place of 1,340.

Timing. Setup at SS is met by 5.7 ps, from the sequencer's
``queue_count[2]`` into the list rebuild at
``u_ref_list.g_next[8].entry_data[10]``. Hold at FF is met by 0.4 ps, at
the write-data pin ``wd_in[14]`` of the chroma bank 3 macro, against 2.5 ps
in 1.0. That pin's timing rests on the typical-only SRAM views of section 9,
and a top that times the block flat should check its hold there. The
insertion delay and port skew of the three clocks are given in the
following table.

=========== ======================= ===================== =========
Clock       Mean arrival (ps)       Port skew (ps)        Port
            SS / TT / FF            SS / TT / FF          registers
=========== ======================= ===================== =========
``clk``     367.6 / 266.8 / 211.0   34.9 / 24.7 / 18.8    1,118
``fab_clk`` 274.1 / 198.3 / 154.8   37.7 / 27.6 / 21.2    578
``reg_clk`` 158.3 / 115.1 / 90.5    8.2 / 6.0 / 4.7       130
=========== ======================= ===================== =========

Clock slew is 49.3 ps at TT and clock skew 81.0 ps. The ``clk`` tree
drives 6,677 flops and the 16 SRAMs: the ECO removed 256 flops and added
one, ``u_sequencer.current_fresh``, on the clock leaf of its neighbour
``u_sequencer.current_value[0]``.

Scan. The 17 chains hold all 7,385 flops. The ECO took the 256 removed
flops out of their chains and put the new flop into the chain of its
neighbour, just ahead of it. The chains whose length differs from section 7
are given in the following table (eco/eco_report.py's trace of the routed
ECO database); the others are as there.

============ =========== ============= =========
Chain        Clock       Flops         Inverting
============ =========== ============= =========
1            ``clk``     460           no
2            ``clk``     343           yes
3            ``clk``     430           no
============ =========== ============= =========

The scan shift simulation of the routed ECO netlist passed on all 17
chains.

Power. 79.7 mW on the workload at TT, 65.0 mW of it SRAM (an estimate, as
in section 9). Static drop is 1.13% on the worst rail.

Open items. Those of section 10 stay open, except the latency miss, which
release 1.1 fixes, and the chroma bank 1 enable mutant, which does not
survive on the patched RTL. The ECO adds three: hold at FF is met by only
0.4 ps (above); the order on which the chroma queue relies, that a waiting
word leaves before another row of its parity writes it, is argued in
section 7.6 of the specification and rests on the testbench, not on a
proof; and the ECO's detailed route changed the wires of nets that the ECO
did not touch (runs/eco-latency.rst), so their parasitics differ from those
of 1.0.

12. Release 2.0 in preparation
==============================

Release 2.0 rolls the latency fix into the RTL and supports 2, 4 and 8
pixel lanes, and the delivered block stays at four lanes. It keeps the
outline, the pin sides and order and the macro placement of release 1.1,
since the flow's outline, pin and macro scripts are unchanged. The ports,
the clocks and the resets are those of release 1.1, whose latency under
load already met section 7.6 of the Myrtlet-SPR specification at four
lanes. The behaviour at the ports is 1.1's but for three mends:

* A CU header that reuses entries and brings none, taken while the
  sequencer is idle, now uses the rebuilt list. Before, it read the entries
  of the old list, and so did later CUs that reused from it, until a
  header reused nothing.
* With enable clear, a CTU start now closes an open CTU whose blocks are
  all claimed but whose last CU is short (early cause), and the CTU
  drains. Before, no sample left until enable was set again.
* A CU whose row above must be fetched, sent once the unit is idle, now
  meets the 11-cycle latency. Before, its first window came about 7 cycles
  late.

The lines at fault are the same in the RTL of releases 1.0 and 1.1, by
reading. The bench cases of the mends were not run on those releases, so
whether each fault shows there, where the timing around it differs, was not
checked.

The views of run S2, ``make signoff`` of 7199cdb (the RTL before the
mends) from an empty work area, were compared with those of release 1.1. flow/lef_diff.py found no
difference between their LEF abstracts in size, class, pins (direction,
use and port shapes) or obstructions, and the two files are identical byte
for byte. The integration of release 1.1 therefore takes release 2.0's
abstract unchanged. Run S4, which took S2's database through the port skew
swaps (Vt swaps of clock buffers, no new wire), wrote a LEF identical to
S2's. The timing views differ from 1.1's, because the
netlist and the layout are new. The views of the mended RTL were built by
``make signoff`` in runs R4, R5 and R7 (runs/build-r4.rst,
runs/build-r5.rst, runs/build-r7.rst), and flow/check_views.py passed on
them. Their LEF has not been compared with 1.1's or S2's, whose views are
not on the machines of those runs.

The flow of release 2.0 holds a guard band at the SRAM pins. The flow's
repairs add 11 ps to the hold uncertainty at each SRAM clock pin, from the
guard band of hold at FF that section 7.7 of the specification derives from
the PDK's flip-flops, because the SRAM views are typical only. A top that
times the block flat, or from its timing views, should allow the same
margin at those pins. In release 1.1 the hold slack at FF at the
write-data pin ``wd_in[14]`` of the chroma bank 3 macro was 0.4 ps, short
of that guard band. In S2 and S4 the worst hold slack at FF into any SRAM
pin was 11.5 ps, at ``wd_in[1]`` of the output FIFO's even macro.
