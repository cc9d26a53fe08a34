.. ============================================================================
.. README.rst : run table of the spr block
.. ============================================================================

==========
Run table
==========

Each run that decided something is listed below with the stage it reached
and its figures at the slow corner (SS, 0.63 V, 100 C). Slack after global
placement is taken with ideal clocks and estimated wires. Hold before the
clock tree is not meaningful and is not listed. Each run has a record in
this folder. The layout picture placed.png is that of run P6, and routed.png
and floorplan.png are those of run P10.

=== ======= ========= ============== ======= ========= ======== ====== ====== ======================
Run Commit  Stage     WNS clk/fab ps TNS ps  Hold      Overflow DRC    Cells  Record
=== ======= ========= ============== ======= ========= ======== ====== ====== ======================
P1  48e262b placement -124.6 / +83   -820    not built none     n/a    --     place-list-rebuild.rst
P2  621abb7 placement -12.5 / +83    -12.5   not built none     n/a    --     place-list-rebuild.rst
P3  07e8472 placement +21.7 / +82.7  0       not built none     n/a    57,065 place-ci-07e8472.rst
P4  82d2d2e route     -145.7 (worst) -15,890 -31.8 FF  0        13,100 68,675 route-first-pass.rst
P5  82d2d2e placement -93.9 / +121.6 -1,886  not built none     n/a    49,491 place-ci-82d2d2e.rst
P6  5eeb63d placement +57.2 / +118.6 0       not built none     n/a    49,198 place-ci-82d2d2e.rst
P7  2e2dd28 route     +0.9 (worst)   0       +13.3 FF  0        32,980 60,495 route-p7.rst
P8  413b683 sign-off  -38.0 / -5.7   -619    -3.9 FF   0        0      60,549 signoff-p8.rst
P9  b0175c4 sign-off  -40.9 (worst)  -584    -6.1 FF   0        0      55,123 closure-p9.rst
P10 4ffa736 sign-off  +0.5 (worst)   0       +2.5 FF   0        0      54,192 closure-p10.rst
P11 b362ea0 sign-off  +0.5 (worst)   0       +2.5 FF   0        0      54,192 rebuild-p11.rst
E1  53d2f38 sign-off  +5.7 (worst)   0       +0.4 FF   0        0      53,370 eco-latency.rst
R1  4656c22 sign-off  +5.7 (worst)   0       +0.4 FF   0        0      53,370 release-r1.rst
Q1  8dec57c placement -13.4 / -60.7  -85.4   not built none     n/a    --     build-s1.rst
S1  cd9c68e route     -18.8 (worst)  --      -3.9 FF   0        924    --     build-s1.rst
Q2  acf367f grt       +0.6 (worst)   0       +6.0 FF   0        n/a    --     build-s1.rst
S2  7199cdb sign-off  +4.4 (worst)   0       +0.3 FF   0        0      53,519 build-s2.rst
S3  5f7c929 grt       +0.6 (worst)   0       +6.0 FF   0        n/a    --     build-s2.rst
S4  03b4caa sign-off  +4.4 (worst)   0       +0.7 FF   0        0      53,519 build-s2.rst
R2  98dcde7 route     +0.6 (worst)   0       +6.0 FF   0        12,465 --     build-r4.rst
R3  62c15a7 cts       -166.8 (worst) --      not built none     n/a    --     place-anchors.rst
R4  a9c8630 route     +7.5 (worst)   0       +2.0 FF   0        0      52,997 build-r4.rst
R5  b19a82f sign-off  +7.5 (worst)   0       +2.3 FF   0        894    52,997 build-r5.rst
R6  e209aec grt       +1.3 (worst)   0       +6.0 FF   0        n/a    --     build-r5.rst
R7  795aafd sign-off  +5.4 (worst)   0       +2.7 FF   0        0      52,997 build-r7.rst
R8  05565ee grt       +1.3 (worst)   0       +6.0 FF   0        n/a    --     build-r7.rst
=== ======= ========= ============== ======= ========= ======== ====== ====== ======================

Stage placement is global placement. P4 reached detailed routing, and its
timing figures are from global routing; its DRC figure is the router's count
after its second pass, when the run was stopped. P7 reached detailed
routing too; its setup figure is from global routing, its hold figure from
after the tree, and its DRC figure the router's count after the first pass,
when it was stopped because its netlist had the lane mask fault
(gatesim-lane-mask.rst). P8's figures are those of the sign-off command on
the routed database, with its own extraction; its DRC figure is the
router's final count, and the kit's deck found no judged marker. Cells are the placed
standard cells without taps, fill and decap, with the 16 macros apart. P9
was built at be2b72c up to detailed routing and finished at b0175c4 by
``make signoff``; its figures are the sign-off command's, its worst setup
path starts at ``rst_n`` (closure-p9.rst). P10 was built at 338af7f up to
detailed routing and finished at 4ffa736, from an empty work area; every
check of the sign-off command passed on it (closure-p10.rst). P11 rebuilt
release 1.0 from an empty work area with the same figures (rebuild-p11.rst).
The functional runs are recorded in function-07e8472.rst, and the latency
runs of back-to-back descriptors in latency-under-load.rst. The cause of
the RSZ-0074 stop of the routed repair in P10 and P11 is recorded in
rsz-0074.rst. E1 is the latency ECO (``make latency``) on the work area of
P11, with the patched RTL; its figures are the sign-off command's on the ECO
database (eco-latency.rst), and eco-latency.png shows its added cells. R1
is the release run of release 1.1: ``make signoff`` from a clean clone of
4656c22 and an empty work area, which rebuilt 1.0 with the figures of P10
and P11 and made the ECO with those of E1, and ``signoff run
signoff/spr_eco.toml --release``, which ended in SIGNOFF PASS
(release-r1.rst).
Q1, S1 and Q2 lay out the RTL of release 2.0 with the flow changes since
1.1 (build-s1.rst). Q1 is the RTL with the latency fix at four lanes,
stopped after global placement, whose fabric figure is the unbuffered
output path before the placement's repair. S1 is ``make signoff`` of the
same RTL from an empty work area; its figures are the flow's after detailed
routing, and its DRC figure the router's count when the routed repair's
detailed route stopped on DRT-1231. Q2 is ``make signoff`` of the RTL with
the eight-lane logic, stopped early in detailed routing; its figures are
the flow's after global routing, with the SRAM guard band in the hold
figure. S2 is ``make signoff`` of 7199cdb from an empty work area, whose
figures are the sign-off command's; it failed the port skew and record
checks. S3 is ``make signoff`` of 5f7c929, whose netlist equals S2's,
stopped in detailed routing with S2's figures up to global routing. S4 is
S2's work area taken from the routed repair through sign-off with the port
skew swaps of 03b4caa, which failed only the record check, on the figures
of release 1.0 (build-s2.rst). routed-s4.png is S4's routed layout.
R2, R3 and R4 ran on another machine than the runs before them. R2 is
``make signoff`` of 98dcde7 from an empty work area, stopped in the second
pass of detailed routing once the RTL mends made it moot; its figures are
the flow's after global routing, its DRC figure the router's count after
the first pass, and its placed database gives the placement anchors of
R4. R3 is the flow of 62c15a7, the mended RTL, from an empty work area,
stopped in the repair after the clock tree, where its setup figure stood
(place-anchors.rst). R4 is the flow of a9c8630, the mended RTL with the
placement anchors, in a work area that began as a copy of R3's and in
which every stage from synthesis on ran again; its figures are the flow's
after the routed repair's Vt swaps, its DRC figure the router's final
count, and its sign-off had not ended when this was written
(build-r4.rst).
R5 takes R4's work area, copied with its file dates, from the routed
repair through the stages that mend R4's clock and SRAM guard misses
(build-r5.rst); its release run at c3e07bc ended in SIGNOFF PASS. Its
figures are the sign-off command's, and its DRC figure
is the count that the detailed route of the moved clock pin ended with,
all spacing of clock nets with the tree's non-default rule. R6 is ``make final`` of e209aec from a
clean clone and an empty work area, stopped nine minutes into detailed
routing to free memory for R5's route; up to global routing it gave R4's
results, and its figures are the flow's after global routing.
R7 is ``make cts`` of 76e7fd9 from a clean clone and an empty work area,
then ``make signoff`` of 795aafd in the same work area from global
routing on (the earlier stages' inputs are the same files at both
commits), and its release run at 795aafd, which ended in SIGNOFF PASS. Its
figures are the sign-off command's, and its DRC figure the detailed
route's final count; no later stage routed again (build-r7.rst).
R8 is ``make signoff`` of 05565ee from a clean clone and an empty work
area in one make; it had reached detailed routing, with R7's global-route
results, when this was written (build-r7.rst).
