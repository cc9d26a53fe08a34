.. ============================================================================
.. route-p7.rst : clock tree and global route with repair after routing
.. ============================================================================

=========================================================
Run record: clock tree and global route with route repair
=========================================================

1. Run
======

Run P7 (commit 2e2dd28) took the block from synthesis through the clock
tree and global routing with eight threads. It changed two settings of the
first pass (P4). The hold margin fell from 30 to 15 ps, because sign-off
asks for hold slack of zero with the SDC's 8 ps hold uncertainty, and a
30 ps margin had cost 6,946 hold buffers. The incremental repair on
global-route parasitics ran again, because scan_en is now buffered before
global routing and so no longer stops the router.

2. Result
=========

The repair after global routing ran without GRT-0228. Setup was met at
global route and the route had no overflow. Detailed routing was started
and stopped after its first pass, since the netlist of this run had the
lane mask fault described in gatesim-lane-mask.rst. Run P8 repeats the
flow on the corrected RTL.

The following table compares P7 with the first pass.

==================================== ================ ================
Figure                               P4 (82d2d2e)     P7 (2e2dd28)
==================================== ================ ================
setup after the tree, SS             -36.7 ps         +1.2 ps
hold after the tree, FF              -9.6 ps          +13.3 ps
hold buffers after the tree          6,946            4,974
hold buffers at global route         not run          425
setup at global route, SS            -145.7 ps        +0.9 ps
global route overflow                0                0
router violations, first pass        39,565           32,980
cells without fill, decap and taps   68,675           60,495
utilization at global route          61.6%            59.0%
SLVT share                           4.2%             4.6%
==================================== ================ ================

The setup figures after the tree and at global route are those of the
flow's own reports (estimated parasitics, both corners loaded). P4 ran on
older RTL, before the CU completion fix of commit 5eeb63d.
