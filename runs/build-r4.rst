.. ============================================================================
.. build-r4.rst : layout and sign-off of the mended RTL
.. ============================================================================

==============================================
Run record: layout and sign-off of the mends
==============================================

1. Runs
=======

The RTL of 98dcde7 read back a stale reference list after a pause, kept an
open CTU with enable clear, and fetched the row above too late after idle.
Its mends (commits 462575e, a211c06 and 52d371b, with 61cd373) and the
margin of the last Vt swaps (5c0de42) went into one new layout. Three runs
were made on this machine, each on eight threads.

=== ======== ====================================================================
Run Commit   What was done
=== ======== ====================================================================
R2  98dcde7  ``make signoff`` from an empty work area, stopped by hand in the
             second pass of detailed routing once the mends made its database
             moot. Its placed database gives the anchors of R4.
R3  62c15a7  ``make grt`` of the mended RTL from an empty work area, stopped in
             the repair after the clock tree (place-anchors.rst).
R4  a9c8630  the mended RTL with the placement anchors, ``make final`` and
             then ``make signoff`` and ``signoff run --release``
=== ======== ====================================================================

R4 ran in a fresh clone, in a work area that began as a copy of R3's. Every
stage was run again in it, from synthesis on, because the RTL files of the
new clone were newer than the copied results, and the stage logs carry R4's
times. R4 is therefore not a build from an empty work area.

2. Placement
============

Without anchors the mended RTL placed as the mirror image of every earlier
run and missed by 229 ps after detailed placement (R3). The anchors of
flow/anchors.tsv hold the sequencer, descriptor FIFO and reference list
registers at R2's places during global placement (place-anchors.rst).

3. Stages
=========

The following table gives the worst slack of each stage by the flow's own
timing, setup at SS and hold at FF. Up to global routing the hold figures
include the 11 ps guard band at the SRAM pins.

=============================== ================== ==================
Stage                           R2 (98dcde7)       R4 (a9c8630)
=============================== ================== ==================
global placement, setup         -7.8 ps            -16.6 ps
detailed placement, setup       0.0 ps             -23.1 ps
clock tree and its repair       +5.9 / +0.1 ps     +5.0 / +3.7 ps
global route and its repair     +0.6 / +6.0 ps     +1.3 / +6.0 ps
global-route overflow           0                  0
detailed route, pass 1          12,465 violations  13,713 violations
detailed route, pass 2          stopped            2,607 violations
detailed route, pass 3          --                 1,991 violations
detailed route, end             --                 0 violations (pass 8)
routed, before the repair       --                 -20.8 / -3.1 ps
Vt swaps of the routed repair   --                 +7.5 / +2.0 ps
last Vt swaps                   --                 +7.5 / +2.0 ps
=============================== ================== ==================

R2's figures up to global routing equal those of S2 (build-s2.rst), which
built the same netlist on another machine. R4's detailed route started at
16:08 on eight threads and took 40, 33 and 33 minutes for its first three
passes, with a CI dry run beside the first, and ended with no violation
after its eighth pass at 18:27 (2 h 19 min, 539,841 um of wire; the
passes left 13,713, 2,607, 1,991, 97, 20, 4, 4 and 0 violations). S2 routed
in 1 h 35 min, with its first pass at 35 minutes. S2's later passes are not
on record, so the two routes cannot be compared pass by pass, and why R4's
third pass still left 1,991 violations was not looked into.

The routed repair's Vt swaps met both checks with 41 swaps (25 for setup,
16 for hold), so it added no cell and routed nothing:

.. code-block:: text

   before    slow setup   -20.8 ps tns   -191.8 ps hold   11.4 ps  fast setup   230.9 ps tns      0.0 ps hold   -3.1 ps  slew 0 cap 0
   swapped   slow setup     7.5 ps tns      0.0 ps hold   11.4 ps  fast setup   230.9 ps tns      0.0 ps hold    2.0 ps  slew 0 cap 0
   changed 0 cells (new or resized), 41 Vt swaps, rerouted 0 nets

The last Vt swap stage found nothing under its margins and made no swap.
Its port skew figures were these:

.. code-block:: text

   port skew before  clk      1118 registers,  28.4 ps early,  56.9 ps late, limit 52 ps
   port skew before  fab_clk   578 registers,  46.3 ps early,  25.4 ps late, limit 47 ps

The port skew stage only slows the clock paths of the earliest port
registers, so it did nothing for the late register on ``clk``, which stands
4.9 ps past the flow's limit. The flow's limit lies 3.6 ps inside sign-off's
55.6 ps, and in S2 the flow read 2.6 ps more than sign-off on ``clk``, so
sign-off's clocks check may fail on it.

4. Margin of the Vt swaps
=========================

spr_vt_swaps (flow/vt_swaps.tcl) passed its margins to
``find_timing_paths -slack_max`` in seconds, which the command reads in
the SDC's unit, ps, so that only failing endpoints were worked (5c0de42).
The routed repair of R4 above worked endpoints inside the margins: setup
swaps started from +0.2, +1.3, +3.3 and +4.8 ps, and hold swaps from 0.0,
+0.1, +0.8 and +1.3 ps, and the repair ended at +7.5 ps setup and +2.0 ps
hold, the hold margin. Before the routed repair had run, the margin was
also shown on R4's global-routed database (5_1_grt.odb, parasitics
from ``estimate_parasitics -global_routing``, the project SDC with the SRAM
guard band, scan_en free), in an OpenROAD session of the flow's platform
that ran these commands and then spr_vt_swaps 5e-12 2e-12, without writing
the database:

.. code-block:: text

   find_timing_paths -path_delay max -slack_max 5e-12 -group_path_count 100 -endpoint_path_count 1
   find_timing_paths -path_delay max -slack_max [sta::time_sta_ui 5e-12] -group_path_count 100 -endpoint_path_count 1

.. code-block:: text

   max margin 5e-12 s: endpoints found with the limit in seconds 0, with the limit in ps 5.000000019979014 7, failing (slack below 0) 0
   min margin 2e-12 s: endpoints found with the limit in seconds 0, with the limit in ps 2.0000000079916056 0, failing (slack below 0) 0
   swap setup  _47239_  OR4x1_ASAP7_75t_R -> OR4x1_ASAP7_75t_SL, slack 1.3 -> 2.2 ps
   swap setup  _47329_  OR4x2_ASAP7_75t_L -> OR4x2_ASAP7_75t_SL, slack 2.2 -> 6.8 ps
   swap setup  _52857_  NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL, slack 3.3 -> 19.1 ps
   swap setup  _52992_  OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_SL, slack 4.1 -> 15.7 ps

With the limit in seconds no endpoint inside the setup margin was found;
with the limit converted, seven were, and the swaps raised four of them
from between +1.3 and +4.1 ps. No hold endpoint lay under 2 ps there.

The final report of the flow (``make reports``) gave these figures:

.. code-block:: text

   slow  setup  WNS       7.5 ps  TNS         0.0 ps
   fast  hold   WNS       2.0 ps  TNS         0.0 ps
   clk        6680    355.2   387.8   446.5 ps       176.8   195.2   230.2 ps
                    skew    91.2 ps                 skew    53.4 ps
   standard cells      52997 (no tap, fill or decap)
     SLVT              3593 (6.78%, cap 28%)
   utilization         56.23% (cells, taps and macros over the core)
   cells off the list  0

routed-r4.png is R4's routed layout.

5. Checks of make signoff
=========================

``make signoff`` of 66a27cd, whose flow files equal a9c8630's, ran in R4's
work area. Its own scripts gave these results: the view check passed (12
files, the LEF 171.018 x 143.37 um with 876 pins on their edges), the scan
simulation shifted all 17 chains of the routed netlist, the four-state reset
simulation passed 14 checks, both unit benches passed, and the floorplan
check passed 47 items. ``make sram-guard`` failed one of its five guards:

.. code-block:: text

   pass SS hold into the macro    slack     72.8 ps  guard   28 ps  u_out_fifo.u_fifo.hold_data[14]$_DFF_P_/QN -> u_out_fifo.u_fifo.u_ram_even.u_macro/wd_in[14]
   FAIL SS setup into the macro   slack     28.8 ps  guard   40 ps  smp_ready -> u_out_fifo.u_fifo.u_ram_odd.u_macro/addr_in[0]
   pass SS setup from the macro   slack    383.2 ps  guard  141 ps  u_sample_buffer.u_luma_slot0_bank0.u_macro/rd_out[19] -> u_drain.buffer_entry[4][51]$_DFFE_PP_/D
   pass FF hold into the macro    slack     13.0 ps  guard   11 ps  u_sample_buffer.chroma_wdata[3][25]$_DFF_P_/QN -> u_sample_buffer.u_chroma_bank1.u_macro/wd_in[25]
   pass FF hold from the macro    slack    177.1 ps  guard   75 ps  u_sample_buffer.u_chroma_bank3.u_macro/rd_out[21] -> u_staging.g_parity[1].g_chroma[7].cr_data[21]$_DFFE_PP_/D

In S4 setup into a macro at SS had 80.1 ps. The flow holds only the guard
of hold at FF, and the path from the ``smp_ready`` port into the output
FIFO's read address was not looked into. The miss stands in
signoff/pending.

6. Sign-off
===========

``signoff run signoff/spr.toml`` of that ``make signoff``, on R4's work area,
had reported these checks when this was written:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, parasitics, electrical,
         corners, slack (36 of 36), lvs, equiv, crossings, macros, constrained,
         exceptions, sdc, routing, coverage, bench (17 of 17), power, ir,
         gatesim, drc
   N/A   antenna, frozen, rebuilt
   FAIL  clocks       19 of 22 items passed, 958 s
           fail port_skew/func/SS/clk: 0.055618 ns (at most 0.05555), u_pix_buffer.entry0[15]$_DFF_P_/CLK at 0.4191, mean 0.3635; 2 of 1116 port registers over
           fail slew/func/TT: 79.288 ps (at most 60), u_ref_list.active_list[31][2]$_DFFE_PP_/CLK; 1 of 7372 pins over
           fail slew/shift/TT: 79.288 ps (at most 60), u_ref_list.active_list[31][2]$_DFFE_PP_/CLK; 1 of 7372 pins over

The port skew miss is the late register that the last Vt swap stage saw at
56.9 ps and could not mend, since that stage only slows the clock paths of
the earliest port registers. The clock slew at one flip-flop of the active
reference list was not looked into. The misses stand in signoff/pending.

7. Not run
==========

The checks that had not reported (mutants, rtl, levels, goals, faults,
record) and the release run
(``signoff run --release``, started beside it) had not ended when this was
written, so the mended RTL has no verdict. The LEF of R4 was not compared
with release 1.1's, whose views are not on this machine.

Neither run ended: the session that ran them closed first, and their
processes ended with it. Run R5 took R4's work area on from the routed
repair with the mends of these misses (build-r5.rst).
