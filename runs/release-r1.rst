.. ============================================================================
.. release-r1.rst : run R1, release 1.1 built from an empty work area
.. ============================================================================

==============================================
Run R1: release 1.1 from an empty work area
==============================================

Run R1 is the release run of release 1.1. It was ``make signoff
NUM_CORES=8``, with ``ECO_CORES`` at its default of 14, from a clean clone
of 4656c22 with an empty work area on a link under /var/cache, followed by

.. code-block:: text

   signoff run signoff/spr_eco.toml --release -D work=build/flow -j 8 \
     --out build/signoff/spr-eco-release

on the same work area. ``make signoff`` rebuilt release 1.0 from synthesis
to the GDS and signed off its configuration, then made the latency ECO on
the routed 1.0 database and signed off the ECO's configuration.

1. Result
=========

Both sign-off runs of the ECO's configuration, the one that ``make
signoff`` runs and the ``--release`` run, ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS spr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--release`` run was started when ``make signoff`` began its own
sign-off run of signoff/spr_eco.toml, after the ECO database, its views and
its scan simulation were done, and the two ran side by side on the same
database with separate output folders. ``make signoff`` exited 0; the 1.0
configuration's SIGNOFF OPEN is not a failure of the target. The record
check passed on all 18 figures that runs/signoff.csv holds for spr-eco,
and every one of the 107 figures of the two report.json files equals that
of run E1 but the RTL simulation's run time (10.4 and 10.7 s against
9.9 s). The main figures are given in the following
table (report.json of the ``--release`` run; SLVT share from
flow/cell_report.py on the ECO database of run E1, whose netlist equals
this run's).

=============================== ===========================================
Figure                          R1 (release 1.1)
=============================== ===========================================
setup slack, func, SS           +5.666 ps (shift +7,117 ps)
hold slack, func and shift, FF  +0.374 ps (SS +6.9 ps, TT +11.0 ps)
clock slew at TT, skew, port    49.3 ps, 81.0 ps, 37.7 ps
skew
static IR drop, worst rail      1.13%
power on the workload (TT)      79.692 mW, 65.0 mW of it SRAM (estimate)
bench ctu_cycles x lanes        1,276 x 4 = 5,104
cells added (goal <= 2,300)     2,192
cells removed, resized, moved   3,014, 54, 84
nets rerouted                   8,016
synthesized cells (patched)     49,511
placed standard cells           53,370 (SLVT 3,224, 6.04%)
utilization                     56.4%
wire length                     576,935 um
DRC, router violations          no judged marker; none
coverage, mutants               lines 100%, branches 99.4%; mutants 96.7%
=============================== ===========================================

The worst setup path at SS runs from ``u_sequencer.queue_count[2]`` to
``u_ref_list.g_next[8].entry_data[10]``, and the worst hold path at FF from
``u_sample_buffer.chroma_wdata[3][14]`` to the write-data pin
``wd_in[14]`` of the chroma bank 3 macro.

2. Release 1.0 inside the run
=============================

The 1.0 stages came out as in runs P10 and P11. The detailed router's
first pass left 19,380 violations, as in P11, and ``signoff run
signoff/spr.toml`` gave the figures of P10 and P11 to the last digit: setup
at SS +0.475 ps, hold at FF +2.468 ps, 54,192 placed cells, 555,135 um of
wire, 79.832 mW on the workload. It ended SIGNOFF OPEN, because the latency
run of the present testbench misses on the 1.0 RTL, as signoff/pending
states:

.. code-block:: text

   SIGNOFF OPEN spr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The view check, the scan shift simulation of the 1.0 netlist (17 chains),
the reset simulation (14 passed), both unit benches and the floorplan check
(47 passed) passed.

3. The ECO inside the run
=========================

``make latency`` ran eco/run_eco.sh on 14 threads on the routed 1.0
database of this run. Its steps came out as in run E1 (eco-latency.rst),
which was made on the work area of P11:

* ``plan`` wrote the same edits: the plan files patch.tcl, patch.json,
  patch.endpoints, patch.touched and the reroute list are byte for byte
  those of E1 (303 changed endpoints, 2,140 logic cells and one flop
  copied, 3,006 cells removed).
* The detailed router's violation count after each of its passes equals
  E1's, from 13,375 after the first to none after the last.
* The Vt step's log equals E1's but for the work area's path (9 swaps).
* ``make latency-frozen`` found the except list that the stage wrote equal
  to the committed signoff/spr_eco.frozen.toml.
* The routed ECO netlist (6_final.v), the chain trace, the list of added
  cells and the picture of added cells equal E1's; the picture is
  eco-latency.png.
* The views of the ECO database passed flow/check_views.py, and the scan
  shift simulation of the ECO netlist shifted all 17 chains (992 cycles).

The ECO's detailed route took 1 h 48 min (6,479 s) on 14 threads, against
1 h 32 min in E1, with the same passes; no other job of this work ran beside it but
a one-minute cell report at its start, and the cause of the difference was
not looked into.

4. Run time
===========

``make signoff`` took 5 h 27 min (GNU time, wall clock), with a peak
resident size of 29 GB. A CI dry run on four threads shared the machine
from the start for 34 min and again for 35 min from the end of the ECO's
detailed route, so the stage times of those periods are upper figures for
this machine. The
following table gives the end of each stage from the stage stamps and
logs of the work area.

======================================== ========== ==========
Stage                                    Ended      Elapsed
======================================== ========== ==========
start                                    15:13      --
synthesis, floorplan                     15:17      4 min
placement                                15:27      9 min
clock tree                               15:36      10 min
global route                             15:52      16 min
detailed route (1.0)                     17:27      1 h 35 min
routed repair, Vt swaps, fill, final     17:41      14 min
1.0 views, simulations, checks, sign-off 18:05      24 min
patched synthesis                        18:08      3 min
ECO plan, apply, placed timing           18:12      4 min
ECO detailed route                       20:03      1 h 51 min
ECO Vt swaps, fill, final, reports       20:14      11 min
ECO frozen list, views, scan simulation  20:20      6 min
ECO sign-off (and --release beside it)   20:46      26 min
======================================== ========== ==========

The detailed route of 1.0 took 5,645 s by the flow's log, that of the ECO
6,479 s by the router's own count; the rest of the ECO's route step is its
extraction and timing.
