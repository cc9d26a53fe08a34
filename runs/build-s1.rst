.. ============================================================================
.. build-s1.rst : runs Q1, S1 and Q2, the RTL of release 2.0 laid out
.. ============================================================================

====================================================
Runs Q1, S1 and Q2: the RTL of release 2.0 laid out
====================================================

Run S1 was ``make signoff NUM_CORES=8`` from a clean clone of cd9c68e with
an empty work area on a link under /var/cache. Its RTL is that of 8dec57c,
the 1.0 RTL with the latency fix rolled in, at four lanes and without the
eight-lane logic. Its flow takes three changes since release 1.1:

* The repair on routed parasitics (flow/eco.tcl) loads the database's
  global routes with ``grt::have_routes`` before its incremental global
  route, so its rebuffering moves no longer stop on RSZ-0074
  (rsz-0074.rst).
* The Vt swaps on the routed database (flow/vt_swap.tcl) stop at a margin
  of 5 ps on setup and 2 ps on hold.
* The repairs after the clock tree, on routed parasitics and by Vt swap
  hold the guard band of hold at FF of the Myrtlet-SPR specification,
  section 7.7, by 11 ps more hold uncertainty at each SRAM clock pin
  (flow/sram_guard.tcl).

Run Q1 took the RTL of 8dec57c from a clean clone through global placement
(``make report-place``) and was stopped in the clock tree step to make way
for S1, once the flow changes above had been written. Run Q2 was ``make
signoff NUM_CORES=8`` from a clean clone of acf367f, whose RTL holds the
eight-lane logic and the staging unit's assertions, with an empty work
area. It was stopped early in detailed routing, because the routed repair's
detailed route of S1 (below) showed that the whole target would not end
within the working session.

1. Placement and routing
========================

The following table gives the worst slack of each stage by the flow's own
timing, from the stage reports and logs of the work areas. Placed slack is
taken with estimated wires, and from the clock tree on with propagated
clocks. The hold figures include the 11 ps guard band at the SRAM pins.

=============================== ================== ==================
Stage                           S1 setup / hold    Q2 setup / hold
=============================== ================== ==================
global placement                -13.4 ps (Q1) / -- -- / --
detailed placement              +4.1 ps / --       +9.8 ps / --
clock tree and its repair       +1.0 / +4.4 ps     +5.9 / +0.1 ps
global route and its repair     +0.04 / +6.2 ps    +0.6 / +6.0 ps
detailed route                  -18.8 / -3.9 ps    not reached
repair on routed parasitics     +3.3 / +2.1 ps     not reached
=============================== ================== ==================

Setup is at SS and hold at FF. Global placement in Q1 read -13.4 ps on the
list rebuild into ``u_ref_list.g_next[3].entry_data[23]``, within the 55 ps
(5% of the period) allowed before routing, and -60.7 ps on the fabric
output ``fab_out_valid``, whose flop ``u_passthru.stage2_valid`` drove the
port through an unbuffered INVx1 (203 ps). The placement's repair buffered
that path, and no fabric path was among the worst from the clock tree on.
Global routing left no overflow in either run. Q2 synthesized 49,251
standard cells against S1's 49,511.

The repair on routed parasitics ran for the first time with the global
routes loaded. It resized 2 cells for setup (-18.8 ps to +3.3 ps at SS, the
worst endpoint ``u_ref_list.g_next[8].entry_data[9]``) and inserted 8 hold
buffers (-3.9 ps to +2.1 ps at FF, the worst endpoint the write-data pin
``wd_in[12]`` of the chroma bank 2 macro). Its detailed route then took the
router over the whole die from the existing routes. The first two
iterations took about 20 minutes each and left 988 and 924 violations, and
70% into the third the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_staging.g_parity\[0\].g_chroma\[5\].cb_data\[12\]$_DFFE_PP_/SE
     does not have access point
   Error: eco.tcl, 187 eco: detailed route failed: DRT-1231

The stage destroys the wires of such an instance's nets and routes again,
but it read the pin from the error message, which carries only the
error's number, so the retry never matched and the target stopped. The
stage now reads the pin from the session's log (812ee1c). S1 did not reach
the Vt swaps, the GDS or sign-off.

2. Not checked
==============

No layout of this branch has been signed off. The routed repair's
detailed route with the fixed retry, the Vt swaps with their margins, the
SRAM guard check (``make sram-guard``), the views and the sign-off command
have not run on S1 or Q2. The time that the routed repair's detailed
route adds to ``make signoff`` is not known; in S1 it had run about 55
minutes when it stopped, against 1 h 36 min for the detailed route
itself. The routed repair of S1 was started again with the fixed stage
on S1's routed database, with the work area's synthesis results copied
from Q1, whose RTL and synthesis inputs equal S1's, because a mistaken
update of that work area had removed them. Its result is not part of this
record.

3. Run time
===========

The following table gives the end of each stage of S1 and Q2 from the
stage stamps and logs of their work areas.

======================================== ========== ==========
Stage                                    S1         Q2
======================================== ========== ==========
start                                    22:13      00:35
synthesis, floorplan                     22:17      00:39
placement                                22:26      00:49
clock tree                               22:36      00:57
global route                             22:51      01:12
detailed route (1 h 36 min in S1)        00:27      stopped
routed repair, stopped on DRT-1231       01:22      --
======================================== ========== ==========
