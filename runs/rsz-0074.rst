.. ============================================================================
.. rsz-0074.rst : cause of the RSZ-0074 stop of the routed repair
.. ============================================================================

==================================================
Run record: RSZ-0074 in the repair on routed parasitics
==================================================

1. Failure
==========

In runs P10 and P11 the repair on routed parasitics (flow/eco.tcl, step
repair) stopped at its first setup move and changed nothing:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'place14506/Y' and net 'net14504' at grid (90345, 110865): found route
     to 1 pins, expected 8

The experiments below ran in copies of P11's databases (5_2_route_drt.odb
and 5_1_grt.odb), at four threads, and wrote nothing back.

2. Cause
========

When repair_timing starts, the global router holds no route for any net.
``global_route -start_incremental`` does not load the guides that the
database keeps: the global-route segments written right after it form an
empty file, and 22 MB once ``grt::have_routes`` has run first. A new
``global_route`` on the routed database routes no net (``Routed nets: 0``),
which is why the fresh global route tried in P10 did not help. On a routed
design repair_timing takes its parasitics from the detailed routes, but a
rebuffering move builds the net's tree from the global routes. With no
route, most nets fail softly (RSZ-0075, the move is skipped). A net with a
load in the driver's own gcell stops the repair (RSZ-0074). net14504 is
such a net (_91105_/A sits in the driver's gcell, whose centre is the grid
point in the message), and it came first only because place14506/Y has the
largest load delay on the worst path (74.9 ps). Six other drivers gave the
same error when rebuffered directly. The net itself is sound. All nine pins
have an M1 access point, and the route loaded from the database's guides
reaches all eight loads.

These are observed behaviours of the installed OpenROAD, whose source is not
on the machine.

3. Experiments
==============

Each row ran ``repair_timing -setup -setup_margin 2 -skip_last_gasp`` at the
slow corner from a worst slack of -18.871 ps.

=============================== =================================================
Change                          Result
=============================== =================================================
none                            RSZ-0074 on place14506/Y, as in P10
net14504 or its driver          the same RSZ-0074
dont_touch
new global_route first          the same RSZ-0074 (the route is empty)
net14504's wires deleted, new   1 net routed; no stop, 5 Vt swaps, +3.947 ps
global_route
5_1_grt.odb without the guides  the same RSZ-0074
5_1_grt.odb with                no stop, 4 Vt swaps, +2.560 ps
``grt::have_routes``
``read_guides route.guide``     past net14504, then a stop on _63360_/Y, because
                                the guide file lacks vias that the database holds
``grt::have_routes`` before     no stop, 4 Vt swaps, +2.560 ps and no endpoint
``-start_incremental``          below zero; the hold repair then inserted 13
                                buffers (hold -7.069 to +2.225 ps at FF)
=============================== =================================================

In the last run detailed_placement moved 17 cells by at most 12.3 um and
``global_route -end_incremental`` marked 40 nets, with no error. The detailed
route of those nets, the check step and the Vt swaps were not run, and no
setup buffering happened, so rebuffering on loaded routes is not yet shown
to work.

4. Fix
======

``grt::have_routes`` before ``global_route -start_incremental`` loads the
database's guides into the router and leaves the parasitics as they were
(-18.871 ps before the repair, as without it). flow/eco.tcl is part of the
1.0 flow and stays as it is, so that make rebuilds the 1.0 database. The
latency ECO's own repair step is to load the guides this way.
