.. ============================================================================
.. eco-prototype.rst : first layout ECO of the latency fix, by prototype
.. ============================================================================

===============================================
Run record: prototype layout ECO of the latency fix
===============================================

The scripts of this record were kept in eco/prototype at commit 354baf9.
They have since been reworked into the ECO stage of ``make latency`` in
eco/, with the latency patch revised for timing; eco-latency.rst records
that stage. The figures below are those of the prototype.

1. Run
======

eco/latency.patch was entered into a copy of the routed 1.0 database of run
P11 (6_final.odb) by the prototype scripts in eco/prototype, run by hand
with run_eco.sh. They are not part of ``make`` and are kept for the next
attempt.

* dump_db.py writes the database netlist. eco_plan.py reads it with the 1.0
  and the patched synthesized netlists, cuts all three at registers, macros,
  clock gates and ports, and finds the changed endpoints by random
  simulation (9,216 biased patterns) and then by ABC ``fraig`` proofs of
  every other endpoint. It copies each changed cone from the patched
  netlist, reuses a database net wherever the pair is proved equal, sweeps
  the old cones and writes the change as odb Tcl.
* eco_apply.tcl sources that Tcl inside an incremental global route, places
  new cells between their fan-in and fan-out, legalizes them with every old
  cell locked, and repairs only the touched nets.
* eco_timing.tcl times a database on its own global-route guides, and
  eco_route.tcl removes the wires of the touched nets and routes them.

2. Result
=========

Simulation alone missed 117 of the 278 changed endpoints (every cu_* and
window_b_* bit and the pixel buffer), so the proofs are needed. The queue's
bank and address moved from entry bits 41:32 to 9:0, so those 80 flops were
kept and renamed, and the 256 data flops were removed with their scan links
rewired. The changes are given in the following table.

=============================================== =========
Item                                            Count
=============================================== =========
changed endpoints                               278
cells added (2,253 logic, 85 repair buffers)    2,338
cells removed (256 of them flops)               2,965
database nets reused, proved equal              1,682
old cells moved (resized by repair)             17
nets routed again                               4,311
=============================================== =========

The placement was legal after every legalization. ``signoff run --only
equiv`` passed on the placed ECO database against the patched synthesis
(6 of 6 items), and failed, as a control, on the unpatched database.

The timing on global-route guides is given in the following table (ps).

=================== ============ ============
Database            SS setup WNS FF hold WNS
=================== ============ ============
1.0 6_final         +0.8         +6.1
ECO, placed         -246.3       +2.7
=================== ============ ============

Setup fails at 70 endpoints. The worst path runs from
``u_sequencer.held_payload[18]`` through the reference-list read
multiplexer and the new feed into ``current_value[20]``. The next group runs
through the new count_b logic into ``cu_row`` and ``cu_column``. Timed
without wires, the patched synthesis is 72 to 118 ps slower than the 1.0
synthesis on these paths, so no sizing in a layout ECO can close them while
1.0 meets setup by 0.5 ps. repair_timing reported +2.7 ps on its own
estimate against -246 ps in the separate timing run, and the cause of that
difference was not found.

3. Not done
===========

The detailed route of the touched nets behaved like a full route (610
violations after four passes, 98 minutes) and was stopped, so there is no
routed ECO database, extraction, DRC or routed equivalence. No scan shift
simulation ran on the rewired chains. The frozen check fails, as this ECO
must, on the removed cells, which the ``[frozen]`` table will have to list.
repair_design ran on placement estimates because of RSZ-0074, before its
cause was known (rsz-0074.rst).

4. Next step
============

The RTL patch needs a timing change before a layout ECO can close, for
example a register between the list value and ``current_value``, and
count_b taken out of the ``cu_column`` and ``cu_row`` update. The prototype
can then be run again with the global routes loaded for the repair.
