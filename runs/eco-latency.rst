.. ============================================================================
.. eco-latency.rst : the latency fix as a functional ECO on the 1.0 database
.. ============================================================================

==============================================================
Run record: latency ECO on the routed 1.0 database (run E1)
==============================================================

1. Failing case and cause
=========================

The latency run of the testbench misses section 7.6 of the Myrtlet-SPR
specification on the 1.0 RTL with descriptors and pixels back to back:
b2b_strings on 686 of 1,024 issue cycles (worst 5 cycles late), b2b_runs on
1 of 2,682, b2b_words on 176 of 1,036 and b2b_chroma on 125 of 1,583
(latency-under-load.rst). The causes lie in the sequencer, which joined the
next string to a string's tail only when that string ran past the window and
never joined a run's first pixel, and passed a CU's first string through the
next-string register, and in the chroma commit rule of section 7.2 in the
staging unit.

2. The patch
============

eco/latency.patch changes spr_sequencer.sv and spr_staging.sv, and make
applies it to a copy of the RTL (``make eco-rtl``). Its first form
(3c490dd) fixed the three causes. A prototype layout ECO of that form missed
setup at SS by 246 ps (eco-prototype.rst), and the patch was revised for
timing at 7637616 without changing what it does at the ports. The endpoint
slacks of the routed 1.0 database, read against those of the 1.0 and the
patched synthesis timed without wires, showed where the first form took the
margin:

* ``current_value`` took the reference-list value straight from the feed.
  In 1.0 that value went only to ``next_value``, whose slack was 20.9 ps.
  The revised patch leaves the list read where it was: a string loaded
  straight into the current register finds its value in ``next_value``,
  which takes the feed's value in the same cycle, and a new register,
  ``current_fresh``, selects it for that string's first window and copies it
  into ``current_value`` a cycle later. This is the one register that the
  fix adds.
* The choice between the feed and the next register was made inside
  ``current_from_next``, the late select of every current-string register,
  whose worst path starts at the staging queue count (the stall). The
  revised patch makes that choice from registers alone
  (``enter_from_feed``), so that ``current_from_next`` selects between the
  entering string and the held one as in 1.0.
* The row end of ``cu_row`` and ``cu_column`` summed ``count_b`` into a
  seven-bit compare. It is now the window's fullness and the column
  register's last-window test; the two forms agree on all 102,400
  combinations of the counts' inputs (an exhaustive check run for this
  record), given that the column stays below the CU width.
* The run pixel taken by B reached ``pix_ready`` through ``b_taken``, which
  holds the stall. The stall now gates ``pix_ready`` at its last step.

All twelve bench runs pass on the revised patch, and ``make test-eco`` passes
(bench 17 of 17, coverage, and mutants with the three survivors of 1.0:
staging probe valid, fetch request in the scan cycle, tag queue slot 1). The
gate-level check of the sign-off command passed all twelve runs on its
synthesis.

3. The ECO stage
================

``make latency`` runs eco/run_eco.sh on the work area of the 1.0 build, with
``ECO_CORES`` = 14 threads, and writes the flow variant ``latency``:

#. ``start``: copies of the 1.0 6_final.odb and SDC, and of the patched
   synthesis.
#. ``dump``, ``plan``: eco/eco_plan.py reads the database netlist, the 1.0
   synthesis and the patched synthesis, cuts all three at registers,
   macros, clock gates and ports, finds the changed endpoints by biased
   random simulation and by ABC ``fraig`` proofs of every other endpoint,
   copies each changed cone from the patched synthesis, reuses a database
   net wherever the pair is proved equal, sweeps the old cones and writes
   the edits as odb Tcl. Cells and nets are found by name in the database.
#. ``apply``: eco/eco_apply.tcl loads the database's global routes
   (``grt::have_routes``, the fix of rsz-0074.rst), applies the edits inside
   an incremental global route, places each new cell at the centre of its
   fan-in and fan-out, legalizes the new cells with every start cell locked,
   and repairs slew, capacitance, setup (margin 15 ps) and hold on the
   touched nets only, all other cells and nets held by dont_touch.
#. ``placed``: slack before and after on global-route parasitics.
#. ``route``: eco/eco_route.tcl removes the wires of the touched nets and
   runs the detailed router with the flow's own arguments, keeping every
   other wire as its start, then repairs antennas as the flow does.
#. ``finish``: the flow's own fill, final report and GDS steps.
#. ``report``: extracted slack before and after, and eco/eco_report.py.

4. Run E1
=========

Run E1 is ``make latency`` at 53d2f38 on the work area of run P11 (release
1.0 rebuilt from b362ea0, whose flow inputs equal those of this commit), on
14 threads. It was made step by step while the stage was written: the
``start`` to ``route`` steps by ``make latency``, and the ``vt``,
``finish`` and ``report`` steps again with run_eco.sh after the Vt step was
added; the stamp was then taken for the committed scripts. The detailed
route took 1 h 32 min, and the whole stage about 2 h.

Plan. 303 of 8,786 endpoints change (186 found by simulation, 117 more by
proof). The plan copies 2,140 logic cells and one flop, reuses 1,522
database nets proved equal, and removes 3,006 cells: the 256 data flops of
the chroma queue, 2,577 synthesis cells of the old cones, 162 placement
buffers, 6 clock-tree leaf buffers that drove only removed flops, 4 hold
buffers and one slew buffer. The 80 queue flops that keep bank and address
are renamed to the patched synthesis' names. 257 scan links are rewired:
the successor of each removed flop takes its scan input, and the new flop's.

New flop. ``u_sequencer.current_fresh`` is needed by the timing rework of
section 2: without it the reference-list read, whose path into
``next_value`` had 20.9 ps, reaches ``current_value`` through one more
multiplexer. It is an SDFH flop like its neighbour ``current_value[0]``,
hangs on that flop's clock leaf (``clknet_leaf_124_clk_regs``) and sits in
its scan chain just ahead of it. All 7,385 flops are on the 17 chains, the
longest of 496 flops (eco_report.py traces them from each scan_in port
through buffers and SI pins to its scan_out port).

Apply. Before the repair the placed ECO missed setup at SS by 414.9 ps on
global-route parasitics (eco_apply_paths.rpt), with the new cones unsized;
the worst path ran from the sequencer's ``current_kind`` through the new run
pixel logic into ``u_pix_buffer.entry1``. The repair resized 195 cells (49
of them start cells), added 43 buffers and moved 12 start cells in
legalization. 3,976 nets were left to route again; the incremental global
route had already removed their wires.

Route. The detailed router went from 13,375 violations after its first pass
to none after 11 passes, with no antenna repair needed. It kept the wires of
untouched nets as its start but changed 2,750 of them (their wire length
differs from the start database), as the router rips up neighbours to clear
violations.

Vt swaps. eco_vt.tcl swapped 9 cells to SLVT, all on setup paths below the
5 ps margin; each endpoint stopped at the margin.

The slack of the flow's own extraction (eco_timing.tcl, both corners loaded)
is given in the following table (ps). The 1.0 row is the start database.

=============================== ========== ========= ========= ===============
Database                        SS setup   FF hold   SS hold   through new
                                                               cells (setup)
=============================== ========== ========= ========= ===============
1.0 (start), extracted          +0.5       -4.6      +6.9      --
ECO placed, global route        +0.8       +6.0      +16.5     +11.8
ECO routed, extracted           -10.3      -4.7      +6.9      -10.3
ECO after Vt swaps, final       +5.7       -4.7      +6.9      +10.4
=============================== ========== ========= ========= ===============

The hold figure at FF of this script is -4.6 ps on the 1.0 database, which
the sign-off command measures at +2.5 ps; the sign-off command is the
judge of both. The placed rows use global-route parasitics, the others the
flow's extraction.

The named paths are given in the following table (worst setup slack at SS,
ps, extracted).

============================================ ========== =============
Endpoint group                               1.0        ECO final
============================================ ========== =============
list rebuild (u_ref_list.g_next entry data)  +0.5       +5.7
chroma commit (u_sample_buffer.chroma_wdata) +247.5     +13.2
staging queue                                +109.5     +10.4
sequencer current string                     +157.9     +47.2
sequencer CU position                        +105.5     +63.8
sequencer next string                        +20.9      +19.5
pixel buffer                                 +134.1     +43.4
============================================ ========== =============

The list rebuild lost 5.0 ps to the rerouting of neighbouring wires
(-4.5 ps after routing) and took two of the Vt swaps. The chroma commit now
reads its word through a 16:1 multiplexer from the staging buffer as it
leaves, and its worst path starts at the staging queue count.

Cells. Against the start database, by name and without filler, tap and decap
cells, eco_report.py counts 2,192 cells added, 3,014 removed, 54 resized and
84 moved; the renamed queue flops count as removed and added where the name
is new, and as moved where they take a removed flop's name. The goal of
signoff/spr_eco.toml, stated before the routed database was built, is at most
2,300 cells added. runs/eco-latency.png shows the added cells in red and the
new flop as a yellow cross, on the final placement (eco_picture.py). Most
added cells lie in three clusters: at the upper left, below the middle of
the SRAM row beside the staging queue registers, and at the lower right.
Which cone each cluster holds was not traced.

5. Sign-off
===========

``signoff run signoff/spr_eco.toml -D work=build/flow -j 10 --record`` on the
E1 database gave the following figures (report.json of the run).

=============================== ===========================================
Figure                          E1
=============================== ===========================================
setup slack, func, SS           +5.7 ps (shift +7,117 ps)
hold slack, func and shift, FF  +0.4 ps (SS +6.9 ps, TT +11.0 ps)
cells added (goal <= 2,300)     2,192
cells removed, resized, moved   3,014, 54, 84
nets rerouted                   8,016
placed cells                    53,370
synthesized cells (patched)     49,511
power on the workload at TT     79.7 mW
bench ctu_cycles x lanes        1,276 x 4
=============================== ===========================================

The run ended as follows (record is not applicable in a --record run).

.. code-block:: text

   SIGNOFF PASS spr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run of the same command failed on two checks only: frozen, because
42 except names were cells resized in place, which the placement item does
not count as a change (eco_report.py then left them out), and record, which
had no row for spr-eco until this run wrote it. Equivalence with the patched
synthesis, the gate-level runs on the synthesized and the routed ECO
netlists (24 items, the latency run among them), bench, coverage, mutants,
slack in both modes at SS, TT and FF, DRC, LVS, grid and drop passed in it.
``make scan-sim SCAN_VARIANT=latency`` shifted all 17 chains, and ``make
latency-views`` built the ECO's views, which flow/check_views.py passed.

6. Open and weak points
=======================

* Hold at FF is met by 0.4 ps, against 2.5 ps on 1.0.
* The detailed router is not incremental here: it changed the wires of
  2,750 untouched nets by eco_report.py's count (8,016 rerouted nets by
  the sign-off command's) and took as long as the full route of 1.0. The
  issue asked that only touched nets be routed again; they are the only
  nets whose wires the stage removes, but the router rips up others to
  clear violations.
* 84 start cells moved and 54 were resized, and 3,014 were removed; they
  stand in the except list of the ``[frozen]`` table.
* The order argument for the chroma queue (a waiting word leaves before
  another row of its parity writes it) rests on the testbench, not on a
  proof (specification, section 7.6).
* E1 was made step by step on the P11 work area, not by one ``make
  signoff`` from an empty one. Release run R1 later made that run from a
  clean clone of 4656c22 (release-r1.rst), and its ECO came out with E1's
  plan, netlist and sign-off figures.
