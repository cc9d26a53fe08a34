.. ============================================================================
.. build-s2.rst : runs S2, S3 and S4, the four-lane block of release 2.0
.. ============================================================================

=========================================================
Runs S2, S3 and S4: release 2.0 built from an empty area
=========================================================

Run S2 was ``make signoff NUM_CORES=8`` from a clean clone of 7199cdb with
an empty work area on a link under /var/cache. Its RTL is that of the
branch before the eight-lane chroma mapping (5f7c929), at four lanes, and
its flow holds the changes of build-s1.rst and two more:

* The routed repair (flow/eco.tcl) first swaps Vt on the failing paths of
  the routed database (flow/vt_swaps.tcl). Only if the swaps leave a miss
  does it repair with new cells and route again, because in S1 that
  detailed route took about 20 minutes an iteration over the whole die.
* The DRT-1231 retry takes the instance name from the log as the database
  holds it, with escaped brackets.

Run S3 was ``make signoff NUM_CORES=8`` from a clean clone of 5f7c929 with
an empty work area. Its synthesized netlist equals S2's line for line once
the source attributes (file paths and line numbers) are set aside, and its
clock tree and global route gave S2's figures to the last digit. It was
stopped in detailed routing once S2's sign-off had shown the two misses
below, since it could only repeat them.

Run S4 took a copy of S2's work area, with a clone of 7199cdb whose
flow/vt_swaps.tcl was that of 03b4caa and whose flow/vt_swap.tcl differed
from 03b4caa's only in its banner and in the word that its report prints
before a port skew figure ("slack" for "early"), and ran
``make eco`` and then ``make signoff NUM_CORES=7``. The stamps redid the
routed repair, which gave S2's swaps again, the Vt swap stage with the new
port skew swaps, and every stage after it.

1. Placement and routing
========================

The following table gives the worst slack of each stage of S2 by the flow's
own timing, from the stage reports and logs of its work area. Setup is at
SS and hold at FF, and the hold figures up to the routed repair include the
11 ps guard band at the SRAM pins.

=============================== ==================
Stage                           S2 setup / hold
=============================== ==================
clock tree and its repair       +5.9 / +0.1 ps
global route and its repair     +0.6 / +6.0 ps
detailed route (1 h 35 min)     -27.8 / -5.1 ps
Vt swaps of the routed repair   +4.4 / +0.5 ps
final, without the guard band   +4.4 / +0.5 ps
=============================== ==================

Global routing left no overflow, and the detailed route ended with no
violation. The routed repair's Vt swaps met both checks, so it added no
cell and routed nothing:

.. code-block:: text

   before    slow setup   -27.8 ps tns    -39.3 ps hold   -0.9 ps  fast setup   200.0 ps tns      0.0 ps hold   -5.1 ps  slew 0 cap 0
   vt swap setup  _71818_                                            AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL, slack -12.6 -> 37.6 ps
   vt swap hold   u_ref_list.g_next\[19\].entry_data\[21\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, slack -5.1 -> 6.8 ps
   swapped   slow setup     4.4 ps tns      0.0 ps hold    9.4 ps  fast setup   200.0 ps tns      0.0 ps hold    0.5 ps  slew 0 cap 0
   changed 0 cells (new or resized), 15 Vt swaps, rerouted 0 nets

Seven cells went to SLVT for setup and eight launching flip-flops to RVT for
hold. The stage took 3 minutes, against the repair and detailed route of
S1, which had run about 55 minutes when it stopped. A test of the first
version of the stage on S1's routed database showed why the swaps come
first: its swaps left a hold miss of 1.5 ps at ``scan_in[15]`` into an SI
pin, and the repair that followed with 4 new buffers, on 4 threads, was still at 356
violations halfway through the router's first pass after 30 minutes.

2. Sign-off of S2
=================

``make signoff`` exited 2. The view check, the scan shift simulation, the
reset simulation, both unit benches, the floorplan check (47 passed) and
``make sram-guard`` passed, and ``signoff run signoff/spr.toml`` ended:

.. code-block:: text

   FAIL  clocks  21 of 22 items passed
         fail port_skew/func/SS/clk: 0.060584 ns (at most 0.05555),
         u_pix_buffer.entry1[9]$_DFF_P_/CLK at 0.322, mean 0.3826; 14 of 1122 port registers over
   FAIL  record  12 of 18 items passed
         fail bench_ctu_cycles: 1276, recorded as 1340 (within 26.8)
   SIGNOFF FAIL spr (not signed off): 26 passed; failed: clocks, record

The 14 registers over the port skew limit are the pixel buffer's entry 1
registers under the leaf buffer ``clkbuf_1_1__f_u_pix_buffer.entry1_clk``
of the gated branch behind the entry 1 clock gate. The tree builder
balanced that branch only coarsely, and its three BUFx12 stages left it
about 60 ps ahead of the mean of the port registers on ``clk``. Release
1.1's tree had 37.7 ps of port skew. The final Vt swap stage now swaps
the clock path cells above the earliest port register to RVT, leaf first,
until no port register is more than 52 ps from its clock's mean on
``clk`` (47 ps on ``fab_clk``), which is 3 ps inside sign-off's limits
because the flow read 2.6 and 5.6 ps more than sign-off on S2 (03b4caa).

The record misses are the figures of runs/signoff.csv, which were those
of release 1.0: 1,340 cycles a CTU against 1,276 with the latency fix,
and a smaller netlist. The figures of configuration ``spr`` were recorded
again by ``signoff run signoff/spr.toml --record`` on S2's work area.

3. Sign-off of S4
=================

S4's port skew swaps moved seven clock buffers from LVT to RVT, the three
of the entry 1 branch and four of the descriptor FIFO's input clock, whose
registers were the earliest once the entry 1 branch had moved:

.. code-block:: text

   port skew before  clk      1124 registers,  63.3 ps early,  37.4 ps late, limit 52 ps
   port skew after   clk      1124 registers,  47.0 ps early,  36.2 ps late, limit 52 ps
   skew   clkbuf_1_1__f_u_pix_buffer.entry1_clk              BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, slack 63.3 -> 57.3 ps
   skew   clkbuf_0_u_desc_fifo.input_clk                     BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, slack 54.2 -> 47.0 ps
   after    slow setup     4.4 ps  fast hold    0.5 ps

The flow's setup and hold figures did not move. ``make signoff`` exited 2
on the record check alone, because S4's clone holds the figures of release
1.0 in runs/signoff.csv:

.. code-block:: text

   PASS  clocks       22 of 22 items passed
   FAIL  record       12 of 18 items passed
   SIGNOFF FAIL spr (not signed off): 27 passed; failed: record

The following table gives the main figures of sign-off on S2 and S4.

=============================== ====================== ======================
Figure                          S2                     S4
=============================== ====================== ======================
setup at SS, worst              +4.4 ps (list rebuild) +4.4 ps
hold at FF, worst               +0.3 ps (``scan_in``   +0.7 ps
                                into an SI pin)
port skew on clk at SS          60.6 ps (limit 55.6)   44.5 ps
clock slew at TT, clock skew    45.4 ps, 114.8 ps      45.4 ps, 114.8 ps
placed standard cells           53,519                 53,519
SLVT share                      5.52% (2,954)          5.52% (2,954)
utilization                     56.4%                  56.4%
static IR drop, worst rail      1.14%                  1.14%
power on the workload at TT     79.31 mW (65.0 SRAM)   79.31 mW
bench, coverage                 17 of 17; 100%, 99.4%  17 of 17; 100%, 99.4%
mutants, control mutants        100%, 90%              100%, 90%
=============================== ====================== ======================

The figures of the record file that S2's run wrote equal S4's within 0.001%
except hold slack (0.319 ps against 0.729 ps). ``make sram-guard`` passed
on both: hold into a macro 78.3 ps at SS (guard 28) and 11.5 ps at FF
(guard 11), setup into a macro 80.1 ps and from one 352.0 ps (guards 40 and
141), and hold from a macro 186.5 ps at FF (guard 75). runs/routed-s4.png
is S4's routed layout.

4. Abstract
===========

flow/lef_diff.py found 0 differences between the LEF of S2
(build/flow/views/spr.lef) and that of release 1.1, and the two files are
identical byte for byte. S4's LEF is identical to them as well.

5. Not checked
==============

Release 2.0 is not signed off. S4 was made from S2's work area with the
two flow files of 03b4caa (as above) in a clone of 7199cdb, so it is no clean build
of one commit, and its record check read the old figures. The clean
build of the release commit that the port skew swaps and the new record
file call for, ``make signoff`` of 98dcde7 from an empty work area (run
R2), was started at 06:14 on eight threads, when S4 had passed the clocks
check. By 08:12 it had routed with no violation (every pass of the
detailed route gave S2's violation counts), its routed repair report was
identical to S2's, and its Vt swap stage had made S4's seven port skew
swaps with the same figures. Its fill, views, checks and sign-off had not
run then, and their result is not part of this record. S3 was stopped in detailed routing, so no routed
database of 5f7c929 exists, and S2's and S3's equal netlists are the only
link between the layout of 7199cdb and the RTL of 5f7c929.

The hold slack at FF is under 1 ps in both runs, on shift paths from the
``scan_in`` ports into SI pins, whose budget is the port's input delay.
The Vt swap stages check setup and hold only at the flow's own slow and
fast corners and the port skew only on ``clk`` and ``fab_clk``.

6. Run time
===========

The following table gives the end of each stage of S2 from the logs of its
work area.

======================================== ==========
Stage                                    S2
======================================== ==========
start                                    02:38
synthesis, floorplan                     02:42
placement                                02:56
clock tree                               03:00
global route                             03:17
detailed route (1 h 35 min, 25.3 GB)     04:52
routed repair, Vt swaps                  04:57
fill, final report, GDS                  05:01
views, simulations, checks, sign-off     05:31
======================================== ==========

S2 shared the machine with S3 from 03:42, which slowed its detailed
route's first pass to 35 minutes against 21 in S1.
