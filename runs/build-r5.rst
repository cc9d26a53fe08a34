.. ============================================================================
.. build-r5.rst : routed stages for the clock and SRAM guard misses of R4
.. ============================================================================

=====================================================================
Run record: port skew, clock pin slew and SRAM setup guard after R4
=====================================================================

1. Why
======

Run R4 (build-r4.rst) routed the mended RTL with no violation and met
setup and hold in sign-off, but failed four items:

* sign-off's clocks check, port skew on ``clk`` at SS: 55.618 ps against
  55.55 ps, 2 of 1,116 port registers, the latest
  ``u_pix_buffer.entry0[15]`` at 419.1 ps against a mean of 363.5 ps;
* sign-off's clocks check, clock pin slew at TT in both modes: 79.3 ps
  against 60 ps at ``u_ref_list.active_list[31][2]`` CLK, 1 of 7,372
  clock pins over (the next read 47.5 ps);
* ``make sram-guard``, setup into a macro at SS: 28.8 ps against the
  40 ps guard band, ``smp_ready`` -> ``u_out_fifo.u_fifo.u_ram_odd.u_macro/
  addr_in[0]``.

The causes, read on R4's final database in OpenROAD sessions of the
flow's platform:

* Port skew: the last Vt swap stage only delayed the clock paths of the
  earliest port registers. The late one hangs under the two leaf buffers
  of the gated clock ``u_pix_buffer.entry0_clk``.
* Clock slew: the tree builder hung the register, at x = 61.6 um, on the
  leaf buffer ``clkbuf_leaf_7_u_ref_list.active_clk`` at x = 107.4 um.
  The leaf net carries 23.9 fF of wire (62.6 um on M7, 27.6 um on M6,
  21.8 um on M4) and its other eight clock pins read 23 to 28 ps. The
  register sat at the same place after placement (3_place.odb), and
  ``clkbuf_leaf_6_u_ref_list.active_clk``, a leaf of the same gated
  branch, stands at (57.5, 126.4) um, 7 um from it. The slew is wire
  delay: with the leaf buffer swapped to SLVT and the flip-flop to
  SDFHx1, the pin still read 77.9 ps at TT.
* SRAM setup: the path runs from the input port through eleven cells,
  two of them hold buffers (``hold18631``, ``hold18632``, 80 ps between
  them), which the repairs inserted for the 11 ps hold guard at FF. No
  stage of the flow held the setup guard.

2. Flow changes
===============

* flow/vt_swaps.tcl: the port skew swaps work whichever side of the
  spread lies past the limit. A late register's clock path cells go one
  Vt faster, RVT to LVT and LVT to SLVT, leaf first, within the cell list
  (the SLVT clock gates are barred).
* flow/vt_swap.tcl: the setup guard band into a macro (40 ps) is added
  to the setup uncertainty at each macro's clock pin, so the setup swaps
  work a path into a macro until it reads 5 ps in the flow.
* flow/clock_sinks.tcl (new stage): register clock pins over 60 ps of
  slew at the slow corner move to the nearest leaf of their own branch,
  and the two nets of each move lose their wires and are routed again.
* flow/vt_final.tcl (new stage): the moves' database is extracted and the
  swaps are made again, because the detailed route of the moves sweeps
  the whole die.
* flow/eco_route.tcl: the retry of an ECO route stopped on a pin without
  an access point (DRT-1231), shared by the routed repair and the moves.

3. Runs
=======

=== ======== =====================================================================
Run Commit   What was done
=== ======== =====================================================================
R5  b19a82f  R4's work area, copied with its file dates, taken from the routed
             repair on: ``make eco``, ``make final``, ``make signoff`` and
             ``signoff run --release``
R6  e209aec  ``make final`` from a clean clone and an empty work area, stopped
             in detailed routing to free memory for R5's route
=== ======== =====================================================================

R5 began as a copy of R4's clone and work area (/var/cache, eight
threads), checked out at the commits of section 2 in turn. The stages up
to detailed routing were not run again, since their inputs' content did
not change; the routed repair, the last Vt swaps and the new stages ran.

R6 was ``make final NUM_CORES=8`` of e209aec from a clean clone and an
empty work area. Up to global routing it gave R4's results: the netlist
differs only in the source paths of its attributes, and global routing
gave the same 656,093 um of wire and 610,533 vias with the same repair
messages. It was stopped nine minutes into detailed routing, because two
detailed routes (about 25 GB each) do not fit in the machine's 47 GB.

4. Routed repair and last Vt swaps (R5)
=======================================

The routed repair made R4's 41 swaps again, with the same figures
(+7.5 ps setup at SS, +2.0 ps hold at FF by the flow). The last swaps,
with the setup guard into the macros, gave:

.. code-block:: text

   before   slow setup   -11.8 ps  fast hold    2.0 ps
   port skew before  clk      1118 registers,  28.4 ps early,  56.9 ps late, limit 52 ps
   port skew before  fab_clk   578 registers,  46.3 ps early,  25.4 ps late, limit 47 ps
   port skew after   clk      1118 registers,  28.3 ps early,  51.7 ps late, limit 52 ps
   port skew after   fab_clk   578 registers,  46.3 ps early,  25.4 ps late, limit 47 ps
   setup  input7809                              BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, slack -11.8 -> -5.3 ps
   setup  place17411                             BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, slack -5.3 -> 4.1 ps
   setup  _51070_                                AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL, slack 4.1 -> 23.7 ps
   late   clkbuf_1_0__f_u_pix_buffer.entry0_clk  BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, late 56.9 -> 53.1 ps
   late   clkbuf_1_1__f_u_pix_buffer.entry0_clk  BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, late 53.1 -> 51.7 ps
   after    slow setup     7.5 ps  fast hold    2.0 ps

The -11.8 ps before the swaps is the SRAM path with the 40 ps guard in its
uncertainty, so 28.2 ps without it (sign-off's reading of R4 was 28.8 ps
by make sram-guard); the three setup swaps
lie on that path, and the two late swaps are the leaf buffers of the late
port registers. Setup elsewhere and hold did not move.

5. Clock pin moves (R5)
=======================

The stage found one register clock pin over 60 ps at SS among 7,388 and
moved it:

.. code-block:: text

   register clock pins 7388, over 60 ps at the slow corner 1
   moved u_ref_list.active_list[31][2]$_DFFE_PP_/CLK  86.3 ps, from clknet_leaf_7_u_ref_list.active_clk (45.8 um)
         to clknet_leaf_6_u_ref_list.active_clk (7.3 um), branch u_ref_list.active_clk
   route stopped at u_ref_list.g_next\[2\].entry_data\[16\]$_DFF_P_ (DRT-1231), its nets routed again
   rerouted 2 nets

Only the two leaf nets lost their wires, but the detailed router swept the
whole die from the existing wires, as the routed repair's route did in
run S1. Its attempts:

* 19:53, at e209aec: the stage stopped before routing on a Tcl error in
  its distance procedure (fixed in bd6feab).
* 19:53 to 20:31, the fixed stage: the first pass left 898 violations
  and the second stood at 895 when 40% through; the run was stopped by
  hand as not converging.
* 20:33 to 21:29: stopped in the third pass on DRT-1231, a pin without
  an access point on an untouched net
  (``u_ref_list.g_next[2].entry_data[16]/D``); the stage had no retry.
* 22:06 to 00:23, at b19a82f, with the routed repair's retry
  (flow/eco_route.tcl): the first attempt stopped on the same pin after
  about 70 minutes; the retry removed that instance's wires and ran all
  64 passes in 1 h 06 min (898 and 894 violations in the first attempt's
  two passes; 1,808, 1,788, 1,788, 917 and then 894 in every later pass).

The route ended with 894 violations, all metal spacing, 434 on M1 and 460
on M2, and the stage went on, since neither it nor the routed repair read
the router's count. Every violation touches a clock net: root nets of the
tree (``clknet_0_*``, 650 of the 1,557 net names in the report) and the
outputs of clock gates, most of them against VDD or VSS (603 names). These
nets carry the tree's non-default rule (double spacing), and R4's own
detailed route of the same wires had ended with none. Why a new session
of the router reads them so was not found. Sign-off's routing check holds
nets with a non-default rule to the LEF's spacing, and its DRC check reads
the GDS, so whether any of them is a violation by the kit's rules is for
those checks; they had not run on R5 when this was written.
The stage now fails on any violation in the route's report (3c51be6),
which a Tcl session with a stand-in for ``detailed_route`` showed: 894
violations read from R5's report stop it, an empty report passes, and
arguments without ``-output_drc`` stop it.

6. Swaps on the new extraction (R5)
===================================

.. code-block:: text

   before   slow setup     7.5 ps  fast hold    1.8 ps
   clock pin slew  56.8 ps at u_ref_list.g_next[19].entry_data[19]$_DFF_P_/CLK (limit 60 ps)
   port skew before  clk      1118 registers,  28.3 ps early,  51.9 ps late, limit 52 ps
   port skew before  fab_clk   578 registers,  46.3 ps early,  25.2 ps late, limit 47 ps
   hold   u_sequencer.ctu_cycles\[13\]$_SDFFE_PN0P_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, slack 1.8 -> 10.1 ps
   after    slow setup     7.5 ps  fast hold    2.0 ps

The moved pin no longer leads the slew list; the worst clock pin reads
56.8 ps at SS in the flow, against 86.3 ps before the move.

7. Final stage (R5)
===================

``make final`` (fill, final database, extraction, GDS and ``make
reports``) ended at 00:31 with these figures of the flow:

.. code-block:: text

   slow  setup  WNS       7.5 ps  TNS         0.0 ps
   slow  hold   WNS      12.3 ps  TNS         0.0 ps
   fast  setup  WNS     231.0 ps  TNS         0.0 ps
   fast  hold   WNS       2.0 ps  TNS         0.0 ps
   clk        6680    355.3   387.8   446.3 ps       176.8   195.2   230.3 ps
                    skew    91.0 ps                 skew    53.5 ps
   fab_clk     578    251.2   297.5   322.7 ps       124.5   146.5   158.5 ps
                    skew    71.6 ps                 skew    34.0 ps
   standard cells      52997 (no tap, fill or decap)
     SLVT              3598 (6.79%, cap 28%)
   utilization         56.23% (cells, taps and macros over the core)
   cells off the list  0

The layout picture that ``make reports`` drew of R5 is byte for byte that
of R4 (routed-r4.png): the move of one clock pin does not show at its
scale.

8. Sign-off (R5)
================

``make signoff NUM_CORES=8`` started at 00:31 on R5 at b19a82f. Its own
scripts passed: the views (flow/check_views.py), the scan shift of all 17
chains, the reset simulation (14 passed), both unit benches, the
floorplan check, and ``make sram-guard``:

.. code-block:: text

   pass SS hold into the macro    slack     72.9 ps  guard   28 ps
   pass SS setup into the macro   slack     63.7 ps  guard   40 ps  smp_ready -> u_out_fifo.u_fifo.u_ram_odd.u_macro/addr_in[0]
   pass SS setup from the macro   slack    383.3 ps  guard  141 ps
   pass FF hold into the macro    slack     13.0 ps  guard   11 ps
   pass FF hold from the macro    slack    177.0 ps  guard   75 ps

Its ``signoff run signoff/spr.toml`` then ended as follows (the run took
25 minutes on eight threads):

.. code-block:: text

   PASS  lock, placement, size, design, grid, structure, parasitics, equiv,
         electrical, slack (36 of 36), corners, crossings, lvs, macros,
         exceptions, constrained, sdc, routing, bench, power, coverage, ir,
         drc (3 of 3), gatesim (24 of 24), rtl (7 of 7), mutants (2 of 2),
         goals (2 of 2), record (18 of 18)
   N/A   frozen, rebuilt, antenna, levels, faults (listed for --release only)
   FAIL  clocks       22 of 25 items passed, 724 s
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row spr:clocks:port_skew/func/SS/clk: remove the row
         fail pending/slew/func/TT: nothing fails under the pending row spr:clocks:slew/func/TT: remove the row
         fail pending/slew/shift/TT: nothing fails under the pending row spr:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL spr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_ctu_cycles=1276 bench_lanes=4 synth_cells=49132 die_area_um2=24519 core_area_um2=23179
            cell_area_um2=7229.5 wire_length_um=5.3977e+05 power_mw=79.327 period_ns=1.111
            setup_slack_ns=0.007514 hold_slack_ns=0.002318 timed_endpoints=32122 exceptions=16
            excepted_endpoints=378 max_delays_ns=12.111 ctu_lane_cycles=5104

The worst slacks of its timing reports: setup +7.5 ps at SS in mode func,
hold +2.3 ps at FF; shift mode setup +7,110.6 ps at SS. The worst clock
pin slew at TT is 47.5 ps. DRC ran the kit's deck on 54 of the die's 270
windows; whether those windows hold any of the 894 spots that the router
reported (section 5) was not looked into, and routing held the nets of the
tree's rule to the LEF's spacing.

With the three rows removed from signoff/pending (c3e07bc), ``signoff run
signoff/spr.toml --only clocks`` on R5's work area passed:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 526 s

A release run (``--release``) of R5 was started at 00:36 beside ``make
signoff`` and stopped by hand at 00:56, once the clocks check had shown
that it would fail on the stale pending rows. Another, ``signoff run
signoff/spr.toml --release -D work=build/flow -j 14`` from a clone of
c3e07bc on R5's work area, was started at 01:05 and ended at 01:23:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, electrical,
         parasitics, slack (36 of 36), corners, crossings, lvs, macros, power,
         bench (17 of 17), coverage, drc, gatesim (24 of 24), ir, routing,
         clocks (22 of 22), constrained, exceptions, sdc, mutants, rtl, goals,
         record (18 of 18)
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS spr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``make signoff`` above.

9. Open
=======

* The moved clock pin's route ended with 894 spacing violations by the
  router's count, on clock nets that carry the tree's non-default rule.
  The stage now fails on them, so a ``make`` that meets this route stops
  there. Why a new router session reads violations that R4's route did
  not, and whether a move before routing (after the tree) serves better,
  were not looked into.
* R5 is R4's work area taken on; no build of the mended RTL has gone from
  an empty work area to the GDS (R6 showed R4's results up to global
  routing).

Run R7 (build-r7.rst) follows these two items up: the move is made on the
global route, so its detailed route is the block's own, and an ECO route
takes the tree's rule off the nets that keep their wires.
