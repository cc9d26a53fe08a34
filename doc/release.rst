.. ============================================================================
.. release.rst : release notes of spr 1.1 and 1.0
.. ============================================================================

=================
spr release notes
=================

1. Release 1.1
==============

1.1 Contents
------------

Release 1.1 of ``spr`` is release 1.0 with the fix of the latency miss
entered as a functional ECO on the routed 1.0 database. The release is
commit 4656c22. Its RTL is the 1.0 RTL with eco/latency.patch applied
(``make eco-rtl``), and its layout is the flow variant ``latency`` that
``make latency`` writes from the routed 1.0 database. The outline, the
ports, the pins and their order are those of 1.0, and the placement of 1.0
is kept except for the cells that the sign-off configuration's ``[frozen]``
table lists. The configuration that signs off release 1.1 is
signoff/spr_eco.toml. The 1.0 configuration, signoff/spr.toml, carries the
latency miss and ends SIGNOFF OPEN, with the bench, coverage, mutant and
gate-level checks that the miss fails on the pending list.

At the ports the block behaves as 1.0 except in time: the latency under
load now meets section 7.6 of the Myrtlet-SPR specification at four lanes,
and the workload run takes 1,276 cycles a CTU instead of 1,340.
``make latency-views`` builds the hand-off views of release 1.1 into
build/flow/views_latency, the same set of files as for 1.0, and ``make
signoff`` builds and checks them.

1.2 Release run
---------------

The release run, R1, was ``make signoff NUM_CORES=8``, with ``ECO_CORES``
at its default of 14, from a clean clone of 4656c22 with an empty work area
on a link under /var/cache, and ``signoff run signoff/spr_eco.toml
--release -D work=build/flow -j 6``, which was started once ``make
signoff`` had finished the ECO database, its views and its scan simulation,
and ran beside that target's own sign-off run of the same configuration.
``make signoff`` took 5 h 27 min and exited 0 (runs/release-r1.rst gives
the stage times).

The run rebuilt 1.0 from synthesis to the GDS and its views. The view
check passed on 12 files, the scan shift simulation on all 17 chains, the
reset simulation (14 passed), both unit benches and the floorplan check (47
passed). ``signoff run signoff/spr.toml`` on the 1.0 database ended
SIGNOFF OPEN (25 passed; open: bench, coverage, mutants, gatesim) with the
figures of P10 and P11 to the last digit (setup +0.475 ps, hold at FF
+2.468 ps, 54,192 placed cells). The run then made the ECO (``make
latency``), whose except list equalled the committed
signoff/spr_eco.frozen.toml (``make latency-frozen``), built the views of
the ECO database, which flow/check_views.py passed, and shifted all 17
chains of the ECO netlist (``make scan-sim SCAN_VARIANT=latency``). The two
sign-off runs of the ECO's configuration ended as follows, with the same
figures, which equal those of run E1 (record passed on all 18 recorded
figures).

.. code-block:: text

   make signoff:  SIGNOFF PASS spr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release:     SIGNOFF PASS spr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.3 Figures
-----------

The following table gives the main figures of the release run, all from the
``--release`` run of the sign-off command unless a project script is named.

=============================== =================================================
Figure                          Release run R1
=============================== =================================================
setup at SS, worst              +5.7 ps (list rebuild)
hold at FF, worst               +0.4 ps (SRAM write-data pin)
shift mode setup at SS          +7,117 ps
clock slew at TT, worst         49.3 ps (limit 60 ps)
clock skew, port skew           81.0 ps, 37.7 ps
DRC, LVS                        no marker; LVS passes on a reduced basis
static IR drop, worst rail      1.13% (limit 3%)
power on the workload at TT     79.7 mW, 65.0 mW of it SRAM (estimate)
throughput                      1,276 cycles a CTU x 4 lanes = 5,104 (<= 6,400)
ECO cells                       2,192 added (goal <= 2,300), 3,014 removed,
                                54 resized, 84 moved
synthesized cells (patched RTL) 49,511
routed standard cells           53,370, SLVT 6.04% (flow/cell_report.py)
utilization                     56.4%
bench, coverage, mutants        pass; lines 100%, branches 99.4%, mutants 96.7%
=============================== =================================================

1.4 Open items
--------------

The following items are open in release 1.1:

- Hold at FF is met by 0.4 ps, at the write-data pin ``wd_in[14]`` of the
  chroma bank 3 macro, against 2.5 ps in 1.0. The SRAM timing rests on
  typical-only views, so this margin is an estimate, and a top that times
  the block flat should check this pin there.
- Setup at SS is met by 5.7 ps, on the list rebuild.
- The ECO's detailed route is not incremental in effect: it rerouted 8,016
  nets by the sign-off command's count, of which eco/eco_report.py finds
  2,750 that the ECO did not touch, and it took about as long as the full
  route of 1.0 (runs/eco-latency.rst).
- The order on which the chroma queue relies (a waiting word leaves before
  another row of its parity writes it) is argued in section 7.6 of the
  specification and rests on the testbench, not on a proof.
- The integration notes give the figures of run P10 (1.0); their section 11
  gives what differs in release 1.1.
- The items of 1.0 below that the ECO does not touch stay open: LANES 8,
  the latency at LANES 2, the SRAM estimates and the reduced LVS. Three
  mutants survive the testbench on the patched RTL (staging probe valid,
  fetch request in the scan cycle, tag queue slot 1).


2. Release 1.0
==============

2.1 Contents
------------

Release 1.0 of ``spr`` is the string and palette reconstruction unit at
four pixel lanes, as one flat ASAP7 hard block of 171.018 x 143.370 um with
16 SRAM macros, closed at 900 MHz on ``clk`` and 1.0 GHz on ``fab_clk`` at
SS (0.63 V, 100 C), with hold at FF. The release is commit c8e7236. It
contains the frozen RTL, the testbench and reference
model, the constraints of the ``func`` and ``shift`` modes, the flow that
builds the layout from them, the sign-off configuration, and the documents:
the Myrtlet-SPR specification, the integration interface, the design review
and the integration notes.

The hand-off views are not stored in the repository. ``make signoff`` builds
them into build/flow/views: the GDS, the LEF abstract, the routed netlist
with and without supply pins, SPEF and Liberty at SS, TT and FF, and a
self-contained SDC for each mode. The integration notes give how each view
was made.

2.2 Release run
---------------

The release run was ``make signoff NUM_CORES=8`` from a clean checkout of
c8e7236. Its work area was that of run P10, kept on a link under
/var/cache, so that every stage whose inputs were unchanged by content was
taken as built. Synthesis to detailed routing of P10 ran at 338af7f and the
stages from the routed repair on at 4ffa736; the commits after 4ffa736
change no input of any stage. The run rebuilt the views and ran the scan
shift simulation, the four-state reset simulation, the unit benches, the
floorplan check and ``signoff run signoff/spr.toml``.

Every step passed. The view check passed on 12 files, the scan shift
simulation on all 17 chains with 7,640 flops, the reset simulation (14
passed), both unit benches and the floorplan check (47 passed). The
sign-off command ended as follows.

.. code-block:: text

   SIGNOFF PASS spr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that are not applicable have nothing to judge here: no
frozen design, no antenna rules in the kit, no rebuilt view, no hardened
block inside, and no planted fault listed.

``signoff run signoff/spr.toml --release`` on the same work area and commit,
which applies the release bars and fails on any open item, ended the same
way, with SIGNOFF PASS and 29 checks passed.

Run P11 later rebuilt the release from a clean checkout of b362ea0, whose
stage inputs equal those of c8e7236, and an empty work area, with ``make
signoff NUM_CORES=8``. It took 2 h 54 min and ended in SIGNOFF PASS with the
figures of the table below (runs/rebuild-p11.rst).

2.3 Figures
-----------

The following table gives the main figures of the release run, all from the
sign-off command unless a project script is named.

=============================== =================================================
Figure                          Release run
=============================== =================================================
setup at SS, worst              +0.5 ps
hold at FF, worst               +2.5 ps (SRAM write-data pin)
shift mode setup at SS          +7,106 ps
clock slew at TT, worst         49.3 ps (limit 60 ps)
clock skew, port skew           83.4 ps, 37.3 ps
DRC, LVS                        no marker; LVS passes on a reduced basis
static IR drop, worst rail      1.13% (limit 3%)
power on the workload at TT     79.8 mW, 65.0 mW of it SRAM (estimate)
throughput                      1,340 cycles a CTU x 4 lanes = 5,360 (<= 6,400)
synthesized cells               50,564
routed standard cells           54,192, SLVT 5.72% (flow/cell_report.py)
utilization                     57.0%
bench, coverage, mutants        pass; lines 100%, branches 99.4%, mutants 96.7%
=============================== =================================================

2.4 Open items
--------------

The following items are open in release 1.0:

- LANES 8 is not supported. An implementation with per-bank luma commit
  queues passes the testbench at 8 and 2 lanes, but its netlist at LANES 4
  differs from the released one and a Yosys equivalence proof fails, so it
  is not in the release.
- Latency under load is missed. A later testbench checks each issue cycle
  of descriptors and pixels sent back to back against section 7.6 of the
  specification, and the 1.0 RTL misses by up to 5 cycles at four lanes
  (runs/latency-under-load.rst). Against that testbench the 1.0
  configuration ends SIGNOFF OPEN, with the miss and the coverage and
  mutant checks that need a passing bench on the pending list. The release
  run above used the earlier testbench, whose latency run sent descriptors
  with gaps. Release 1.1 fixes the miss.
- The latency at LANES 2 is not checked, because the latency records of the
  case vectors are written for four lanes.
- Setup at SS is met by 0.5 ps.
- The repair on routed parasitics stopped on RSZ-0074 in run P10 and changed
  nothing. Vt swaps on the routed database closed the last misses. The cause
  was traced later to global routes that the repair did not load
  (runs/rsz-0074.rst), and the 1.0 script is unchanged.
- SRAM timing and power rest on typical-only views and are estimates.
- LVS traces the metal to the pins, because the kit has no LVS deck.
- Four mutants survive the testbench (see the README).
