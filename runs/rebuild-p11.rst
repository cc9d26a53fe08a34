.. ============================================================================
.. rebuild-p11.rst : run P11, release 1.0 rebuilt from an empty work area
.. ============================================================================

=====================================
Run P11: release 1.0 rebuilt
=====================================

Run P11 was ``make signoff NUM_CORES=8`` from a clean clone of b362ea0 (the
release note's commit, whose inputs of every stage equal those of c8e7236)
with an empty work area on a link under /var/cache. Its results served as
the routed 1.0 netlist for the gate-level latency runs
(latency-under-load.rst) and as the start of the latency ECO.

1. Result
=========

The run ended in SIGNOFF PASS (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults), and every project script passed: the view check,
the scan shift simulation (17 chains, 992 cycles), the reset simulation (14
passed), both unit benches and the floorplan check. The sign-off figures
equal those of runs P10 and the release run, as the following table shows.

=============================== ================= =================
Figure                          P10               P11
=============================== ================= =================
setup at SS, worst              +0.475 ps         +0.475 ps
hold at FF, worst               +2.468 ps         +2.468 ps
clock slew at TT, worst         49.3 ps           49.3 ps
clock skew / port skew          83.4 / 37.3 ps    83.4 / 37.3 ps
static IR drop, worst rail      1.13%             1.13%
power on the workload (TT)      79.832 mW         79.832 mW
placed standard cells           54,192            54,192
wire length                     555,135 um        555,135 um
=============================== ================= =================

The repair on routed parasitics stopped on RSZ-0074 at its first move and
changed nothing, as in P10, and the Vt swaps took setup from -18.9 ps to
+0.5 ps and hold at FF from -7.1 ps to +2.5 ps.

2. Run time
===========

The run took 2 h 54 min. Other jobs shared the 15 cores for most of it (a
CI dry run on four threads and sign-off runs), so the stage times are
upper figures for this machine. The following table gives the flow's
elapsed time of each long stage.

=================== ==========
Stage               Elapsed
=================== ==========
synthesis           1 min 39 s
global placement    8 min 32 s
clock tree          4 min 6 s
global route        15 min 11 s
detailed route      1 h 33 min
from the repair on  about 44 min, sign-off included
=================== ==========
