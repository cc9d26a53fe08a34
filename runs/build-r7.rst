.. ============================================================================
.. build-r7.rst : make signoff from an empty work area with the clock pin move on the global route
.. ============================================================================

==================================================================
Run record: the clock pin move on the global route, from empty
==================================================================

1. Why
======

``make signoff`` of 76e7fd9 from a clean checkout and an empty work area
stopped in the stage that moves clock pins on the routed database
(flow/clock_sinks.tcl): the ECO detailed route of the one pin that it
moved, the clock pin of ``u_ref_list.active_list[31][2]``, ended with 894
spacing violations by the router's count, and the stage fails on any.
Run R5 (build-r5.rst) had met the same route: every violation lay on a
clock net that carries the tree's non-default rule (double spacing),
mostly against VDD or VSS on M1 and M2, on wires that the original
detailed route had left with none.

2. Flow changes (795aafd)
=========================

* flow/grt_post.tcl, run at the end of the global-route stage after the
  repair on global-route parasitics: register clock pins over 60 ps of
  slew at SS on global-route parasitics move to the nearest leaf of their
  own branch, and the incremental global route routes the two nets of
  each move again. Detailed routing then routes the mended tree with the
  rest, and the routed stage has nothing to move unless detailed routing
  puts a pin over the limit. The script is given to ORFS on the command
  line, since flow/config.mk is an input of synthesis.
* flow/clock_leaves.tcl: the branch and leaf procedures, shared by the
  move on the global route and the routed stage.
* flow/eco_route.tcl: an ECO detailed route takes the tree's non-default
  rule off every net that keeps its wires and puts it back after the
  route; a net whose wires were removed keeps its rule.

The choice of the global route rests on probes of this run's tree (OpenROAD
sessions of the flow's platform on the databases of R7, scripts kept out
of the tree):

* On the tree after CTS with placement parasitics the pin read 31.7 ps at
  SS, 45.8 um from its leaf buffer; 45 register clock pins stood more
  than 35 um from their leaf buffer with a leaf of their branch less than
  half as far, and R4 and R5 had routed all the others under the limit.
  Neither the distance nor the estimate singles the pin out.
* On the global route (5_1_grt.odb of the first global route of this
  work area, at 76e7fd9's scripts) the pin read 104.6 ps at SS and no
  other register clock pin over 46.7 ps.
* A trial global route inside the stage's first hook, ahead of pin
  access, read no pin over 60 ps, so the move is made on the stage's own
  route, after its repair.

3. Run
======

R7 ran in a clone of this repository on this machine, with its work area
under /var/cache and ``NUM_CORES=8``:

* ``make cts`` of 76e7fd9 from an empty work area (05:58 to 06:20), then
  ``make grt`` (06:22 to 06:41), whose database served the probes above;
* ``make signoff`` of 795aafd (from 06:54), which ran the global-route
  stage again, since its inputs had changed, and every stage after it.
  The inputs of synthesis, floorplan, placement and clock tree are the
  same files at both commits, so those stages were not run again.

After R7 the header comment of flow/eco_route.tcl was worded to what was
seen (section 5), with no change of code; since that file is an input of
the stages from the routed repair on, a ``make`` of a later commit in
R7's work area runs those stages again.

Global route (R7):

.. code-block:: text

   global route: register clock pins 7388, over 60 ps at the slow corner 1
   moved u_ref_list.active_list[31][2]$_DFFE_PP_/CLK  104.6 ps, from clknet_leaf_7_u_ref_list.active_clk (45.8 um) to clknet_leaf_6_u_ref_list.active_clk (7.3 um), branch u_ref_list.active_clk
   after u_ref_list.active_list[31][2]$_DFFE_PP_/CLK   21.7 ps
   global-route overflow 0 (largest 0 horizontal, 0 vertical)

Before the move, the stage's repair left setup at +1.3 ps at SS (262
endpoints repaired by 65 resizes) and inserted 31 hold buffers, the first
of them for the moved register's scan input, whose clock then came late.

Stage times of R7 (stamps of its work area; the global-route stage of
795aafd):

============================== ========== ========================
Stage                          Ended      Took
============================== ========== ========================
synthesis                      06:01:20   3 min (from 05:58)
floorplan                      06:03:24   2 min
placement                      06:11:02   8 min
clock tree and its repair      06:20:16   9 min
global route and the move      07:14:33   20 min (from 06:54)
detailed route                 09:16:58   2 h 2 min
routed repair (Vt swaps only)  09:21:51   5 min
last Vt swaps                  09:22:55   1 min
clock pins on routed wires     09:23:55   1 min (none over)
extraction and swaps again     09:25:33   2 min
fill, final database, GDS      09:33:38   8 min
============================== ========== ========================

4. Stages
=========

Worst slack of each stage by the flow's own timing, setup at SS and hold
at FF, beside R4's. Up to global routing the hold figures include the
11 ps guard band at the SRAM pins.

=============================== ================== ==================
Stage                           R4 (a9c8630)       R7 (795aafd)
=============================== ================== ==================
clock tree and its repair       +5.0 / +3.7 ps     +5.0 / +3.7 ps
global route and its repair     +1.3 / +6.0 ps     +1.3 / +6.0 ps
global-route overflow           0                  0
detailed route, passes          13,713, 2,607,     13,513, 3,177,
                                1,991, 97, 20, 4,  2,174, 98, 4, 4,
                                4, 0               0
routed, before the repair       -20.8 / -3.1 ps    -16.4 / -3.1 ps
Vt swaps of the routed repair   +7.5 / +2.0 ps     +5.4 / +2.2 ps
last Vt swaps                   +7.5 / +2.0 ps     +5.4 / +2.2 ps
clock pins on routed wires      one moved          none over 60 ps
final database                  --                 +5.4 / +2.2 ps
=============================== ================== ==================

R7's global-route figures are those of the stage's repair, before the
move; the stage does not time again after it. The routed repair's 31 Vt
swaps (18 for setup, 13 for hold) met both checks, so it added no cell and
routed nothing. The last swaps made two setup swaps, against the 40 ps
SRAM setup guard, and six clock buffer swaps for port skew:

.. code-block:: text

   port skew before  clk      1118 registers,  27.4 ps early,  58.4 ps late, limit 52 ps
   port skew before  fab_clk   578 registers,  49.5 ps early,  24.8 ps late, limit 47 ps
   port skew after   clk      1118 registers,  26.7 ps early,  47.9 ps late, limit 52 ps
   port skew after   fab_clk   578 registers,  44.7 ps early,  24.8 ps late, limit 47 ps

The routed stage found no register clock pin over 60 ps at SS (the worst,
``u_ref_list.g_next[19].entry_data[19]``, read 55.1 ps), so it wrote the
database without a route. Detailed routing ended with 539,644 um of wire
and no violation. The final stage's figures:

.. code-block:: text

   slow  setup  WNS       5.4 ps  TNS         0.0 ps
   slow  hold   WNS      10.3 ps  TNS         0.0 ps
   fast  setup  WNS     233.6 ps  TNS         0.0 ps
   fast  hold   WNS       2.2 ps  TNS         0.0 ps
   clk        6680    355.5   386.9   446.4 ps       176.8   194.8   228.8 ps
                    skew    90.9 ps                 skew    51.9 ps
   fab_clk     578    252.2   296.9   321.7 ps       125.5   146.2   157.6 ps
                    skew    69.4 ps                 skew    32.1 ps
   standard cells      52997 (no tap, fill or decap)
     SLVT              3593 (6.78%, cap 28%)
   utilization         56.23% (cells, taps and macros over the core)
   cells off the list  0

The layout picture that ``make reports`` drew of R7 is byte for byte that
of R4 (routed-r4.png): the move of one clock pin does not show at its
scale.

5. The ECO route with the rule taken off (trial on R7)
======================================================

No stage of R7 ran an ECO detailed route. To try flow/eco_route.tcl on a
routed database, an OpenROAD session on a copy of R7's detailed-routed
database (5_2_route_drt.odb, in a work area of its own, four threads)
moved the clock pin of ``u_desc_fifo.input_data[52]`` from
``clknet_3_6_0_u_desc_fifo.input_clk`` (49.4 um) to
``clknet_3_3_0_u_desc_fifo.input_clk`` (3.2 um), as
flow/clock_sinks.tcl moves a pin, removed the two nets' wires and called
``spr_eco_route``, beside R7's stages from the routed repair on:

.. code-block:: text

   [INFO FLW-0973] eco_route: non-default rule taken off 223 routed nets for the route
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       ...
       Completing 90% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   routed in 1198 s, no pin without an access point; 223 nets carry the rule after the route

The route swept the whole die once (20 minutes on four threads) and ended
with no violation after its first pass, where R5's route of a moved pin
on R4's database had read 898 after its first pass and 894 after 64.
The session wrote no database. Whether the kept nets' pin access shapes
are what the router read as violations in R5 was not shown; that the
route is clean with the rule taken off them is what was seen.

6. Sign-off (R7)
================

``make signoff NUM_CORES=8`` went on from the final stage at 09:33. Its
own scripts passed: the views (flow/check_views.py; LEF 171.018 x
143.37 um with 876 signal pins on their edges), the scan shift of all 17
chains (952 cycles), the reset simulation (14 passed), both unit benches,
the floorplan check (47 passed), and ``make sram-guard``:

.. code-block:: text

   pass SS hold into the macro    slack     72.2 ps  guard   28 ps  u_out_fifo.u_fifo.hold_data[14]$_DFF_P_/QN -> u_out_fifo.u_fifo.u_ram_even.u_macro/wd_in[14]
   pass SS setup into the macro   slack     47.4 ps  guard   40 ps  smp_ready -> u_out_fifo.u_fifo.u_ram_odd.u_macro/addr_in[0]
   pass SS setup from the macro   slack    379.8 ps  guard  141 ps  u_sample_buffer.u_luma_slot0_bank0.u_macro/rd_out[19] -> u_drain.buffer_entry[4][51]$_DFFE_PP_/D
   pass FF hold into the macro    slack     13.2 ps  guard   11 ps  u_sample_buffer.chroma_wdata[3][18]$_DFF_P_/QN -> u_sample_buffer.u_chroma_bank1.u_macro/wd_in[18]
   pass FF hold from the macro    slack    176.8 ps  guard   75 ps  u_sample_buffer.u_chroma_bank3.u_macro/rd_out[21] -> u_staging.g_parity[1].g_chroma[7].cr_data[21]$_DFFE_PP_/D

Its ``signoff run signoff/spr.toml -j 8`` ended at 10:06 and ``make
signoff`` exited 0:

.. code-block:: text

   SIGNOFF PASS spr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable there because the clone in which R7 ran
had no locked limits beside it when ``make signoff`` started; they were
put beside it before the release run.

The release run, ``signoff run signoff/spr.toml --release -D
work=<R7's work area> -j 6 --out build/signoff/spr-release`` in the same
clone at 795aafd, ran beside it from 09:41 to 10:15:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, lvs,
         electrical, parasitics, corners, slack (36 of 36), crossings,
         routing, constrained, clocks (22 of 22), exceptions, sdc, macros,
         power, ir, bench (17 of 17), coverage, drc, gatesim (24 of 24),
         rtl, mutants, goals, record (18 of 18)
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS spr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_ctu_cycles=1276 bench_lanes=4 synth_cells=49132 die_area_um2=24519 core_area_um2=23179
            cell_area_um2=7229.5 wire_length_um=5.3964e+05 power_mw=79.319 period_ns=1.111
            setup_slack_ns=0.005387 hold_slack_ns=0.002692 timed_endpoints=32122 exceptions=16
            excepted_endpoints=378 max_delays_ns=12.111 ctu_lane_cycles=5104

Worst items of that run:

.. code-block:: text

   setup/func/SS   +5.387 ps  u_sequencer.held_payload[4] -> u_sequencer.next_value[1]
   hold/func/FF    +2.692 ps  u_sequencer.ctu_cycles[8] -> u_regs.held_ctu_cycles[8]
   hold/func/SS    +8.721 ps  scan_in[11] -> u_ref_list.active_list[5][3]/SI
   setup/shift/SS  +7,111.4 ps
   slew/func/TT    45.9 ps (at most 60), u_ref_list.g_next[19].entry_data[19] CLK; 0 of 7,372 pins over
   port_skew/func/SS/clk      46.1 ps (at most 55.55), 0 of 1,116 port registers over
   port_skew/func/SS/fab_clk  39.2 ps (at most 50), 0 of 578 over
   clock skew 85.2 ps; IR drop 1.06% VDD, 1.20% VSS (at most 3%); power 79.3 mW at TT, 65.0 mW of it macros
   routing: 0 opens of 53,475 signal nets, 0 shorts, 0 violations
   drc: the deck ran on 54 of the die's 270 windows, 258 rules, no violation
   coverage: lines 100%, branches 99.4%; mutants 29 of 30, control 19 of 20

7. Open
=======

* R7 ran its stages in two makes, at two commits whose inputs to each
  stage it ran are the same files. Run R8, a single ``make signoff
  NUM_CORES=8`` of 05565ee in a clean clone from an empty work area,
  started at 10:16 and reached detailed routing at 10:58; its
  global-route stage wrote a clock pin report identical byte for byte to
  R7's (the same pin moved, 104.6 ps to 21.7 ps), with overflow 0 and a
  worst setup slack of +1.34 ps. It was in detailed routing when these
  results were committed, so no result of it after global routing is on
  record.
* No stage of R7 ran an ECO detailed route, so the rule taken off the
  kept nets was tried only in the session of section 5, not in a stage.
  An ECO route of either stage still sweeps the whole die once (20
  minutes on four threads in that trial).
* Release 2.0 is not named: it has no release notes.
* Hold at FF is +2.7 ps; DRC ran on 54 of the 270 windows.
