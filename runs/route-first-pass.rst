.. ============================================================================
.. route-first-pass.rst : first pass through clock tree and global route
.. ============================================================================

===================================================
Run record: first pass through clock tree and route
===================================================

1. Run
======

Run P4 started from the placed database of run P3 (commit 07e8472). The
scan chains were stitched on it by flow/scan_stitch.tcl, then the flow ran
the clock tree, timing repair after the tree, global routing and detailed
routing with eight threads. The scripts were those that commit 82d2d2e added,
as they stood before the port count of the scan chains was raised to 17.
That run still had 16 scan ports, so its fab_clk chain held all 578 flops, which the floorplan
check rejects. The chains are now 14 on clk, two on fab_clk and one on
reg_clk.

2. Findings and fixes
=====================

The first tree hung two SRAM clock pins on clock-gated nets, because the
script that moves them onto the register tree followed any cell. It now
follows buffers only, and all 16 SRAMs sit on ungated leaves.

The first global route left 14 overflows in the channel between the west
fence and the pin edge of u_luma_slot0_bank0 (GRT-0116). The layer derating
was lowered from 25% to 12% in a hook before global routing.

The second global route crashed in the repair after routing (GRT-0228,
edge usage 65535) on scan_en, which had never been buffered because it is a
constant in the functional SDC. The hook now buffers scan_en before global
routing (572 buffers), and the incremental repair at global route is
skipped. The third global route passed with no overflow.

3. Figures
==========

The following table gives the figures of the run.

==================================== =====================================
Figure                               Value
==================================== =====================================
setup after the tree, SS             WNS -36.7 ps, TNS -99.8 ps
hold after the tree, SS / FF         WNS -9.5 ps / -9.6 ps (TNS -47.7 ps)
hold buffers inserted after the tree 6,946
setup after global route (worst)     WNS -145.7 ps, TNS -15,889.5 ps
hold after global route, FF          WNS -31.8 ps
global route overflow                0
router violations                    39,565 after the first pass,
                                     13,100 after the second
cells without fill, decap and taps   68,675 (8,426 um2)
utilization                          61.6%
==================================== =====================================

The worst setup path at global route runs inside the sequencer
(current_left[11] to current_left[7]). The worst hold path runs from the
drain's beat buffer into the output FIFO head.

4. Not done
===========

Detailed routing was stopped after its second pass, because it could not
end within the session. No routed database, GDS, parasitics, power, IR drop,
DRC or LVS exist yet, and no sign-off run was made on this pass. The
number of instances named hold* (17,014) disagrees with the 6,946 hold
buffers that the repair reported, and was not resolved.
