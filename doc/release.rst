.. ============================================================================
.. release.rst : release note of spr 1.0
.. ============================================================================

=====================
spr 1.0 release note
=====================

1. Contents
===========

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

2. Release run
==============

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

3. Figures
==========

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

4. Open items
=============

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
  with gaps.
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
