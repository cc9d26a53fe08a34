# Myrtlet-SPR string and palette reconstruction unit

`spr` rebuilds the samples of AVS3 screen-content coding units that use string
prediction. It takes string descriptors and unmatched pixels from the entropy
decoder, writes the 4:2:0 samples of each 64x64 CTU into a banked sample
buffer of twelve 256x32 SRAMs, and sends the finished CTU to the loop filter
as 64-bit sample beats with a 16-bit position tag. A 289-bit fabric bus
crosses the block on its own clock. The block is one flat ASAP7 layout with
16 SRAM macros, built with OpenROAD-flow-scripts at 900 MHz (SS, 0.63 V,
100 C) on the approved cell list, with four pixel lanes.

![Floorplan of the routed block (run P10): macros, pass-through strips and M7 straps](runs/floorplan.png)

## Releases

Release 1.1, commit 4656c22, is the signed-off design. Its configuration,
signoff/spr_eco.toml at that commit, ended in SIGNOFF PASS in release run
R1 (runs/release-r1.rst). It is release 1.0 with the fix of a latency miss
entered as a functional ECO on the routed 1.0 database. doc/release.rst
gives the release notes of 1.1 and 1.0. The ECO's patch, stage scripts and
configuration are kept in eco/ (the two configuration files lay in
signoff/ at that commit). They run only at commit 4656c22, through its
`make latency`, and neither make nor CI on this branch uses them. They
were last run in runs E1 and R1, on release 1.0.

Release 2.0 is being prepared on this branch. The latency fix is part of
the RTL, the RTL supports 2, 4 and 8 pixel lanes, and the block is built
from that RTL at four lanes by `make signoff` and signed off with
signoff/spr.toml. The RTL carries three mends since run S4: a CU header
that reuses entries and brings none, sent after a pause, reads the new
list; a CTU start with enable clear closes an open CTU whose last CU was
short; and a CU that fetches its row above after the unit went idle meets
the 11-cycle latency (runs/build-r4.rst). Global placement anchors the
registers of the sequencer, descriptor FIFO and reference list
(runs/place-anchors.rst).
Run R7 (runs/build-r7.rst) built the block from an empty work area on
this machine with `NUM_CORES=8`: `make cts` at 76e7fd9, whose inputs to
synthesis, floorplan, placement and clock tree are the same files as at
795aafd, and then `make signoff` at 795aafd from global routing on. The
global-route stage moved one clock pin, detailed routing ended with no
violation, and no later stage routed again. `make signoff` exited 0,
its `signoff run signoff/spr.toml` ending in SIGNOFF PASS (28 passed; the
lock check was not applicable, since that clone had no locked limits
beside it), and the release run, `signoff run signoff/spr.toml --release`
at 795aafd on the same work area, ended in SIGNOFF PASS (29 passed,
among them lock and record, 18 of 18). A single `make signoff` of one
commit from an empty work area has not finished: run R8, at 05565ee,
reached detailed routing with R7's global-route results when this was
committed.
Release 1.1 stays the last named release: release 2.0 has no release
notes yet.

Each earlier release is rebuilt from a clean checkout of its commit and an
empty work area, as the following table gives.

| release | commit | build | signed off by |
|---|---|---|---|
| 1.0 | c8e7236 | `make signoff` | `signoff run signoff/spr.toml` (runs P10 and P11) |
| 1.1 | 4656c22 | `make signoff`, which builds 1.0 and then the latency ECO (`make latency`) | `signoff run signoff/spr_eco.toml` (run R1) |

## Targets and measured results

The following table gives each target against the figures of run R7, the
block of this branch, which are those of its `signoff run signoff/spr.toml
--release` (SIGNOFF PASS, equal to those of its `make signoff`), and
beside them those of release run R1 (release 1.1), which are those of its
`signoff run signoff/spr_eco.toml --release`, unless a project script is
named. runs/README.rst holds the run table.

| target (SS, 0.63 V, 100 C; hold also at FF) | specification | R7 (795aafd; SIGNOFF PASS in `make signoff` and its release run) | release 1.1 (R1) |
|---|---|---|---|
| core clock `clk` setup | 900 MHz, slack >= 0 after routing | +5.4 ps (worst of both clocks, func, SS) | +5.7 ps (worst of both clocks, func, SS) |
| fabric clock `fab_clk` setup | 1.0 GHz | met (within the worst above) | met (within the worst above) |
| hold at FF | slack >= 0 | +2.7 ps, into `u_regs.held_ctu_cycles[8]` | +0.4 ps, on an SRAM write-data pin |
| SRAM guard bands | specification, section 7.7 | all five held (`make sram-guard`): hold into a macro 13.2 ps at FF against 11, setup into one 47.4 ps at SS against 40 | hold into a macro at FF 0.4 ps against 11 (`make sram-guard` fails) |
| shift mode | 100 MHz, both corners | setup +7,111.4 ps at SS | setup +7,117 ps at SS |
| throughput | ctu_cycles x lanes <= 6,400 | 1,276 x 4 = 5,104 (bench workload run) | 1,276 x 4 = 5,104 |
| latency | 11 cycles without contention (specification, sections 7.1 and 7.6) | met in the bench's latency run and the cases of a paused stream (bench passes 17 of 17) | met in the same cases but b2b_banks, which 1.1's bench lacks |
| placed instances | about 48,000 | 49,132 standard cells synthesized; 52,997 routed standard cells | 49,511 synthesized (patched RTL); 53,370 routed standard cells |
| approved cell list | no cell off the list | no instance off the list (flow/cell_report.py) | no instance off the list (flow/cell_report.py) |
| SLVT share | <= 28% of instances | 6.78% (3,593 of 52,997) | 6.04% (3,224 of 53,370) |
| outline | frozen, die_area_um2 <= 24,519 | 171.018 x 143.370 um, 56.2% utilization when routed; LEF not compared with 1.1's | 171.018 x 143.370 um, 56.4% utilization when routed |
| routing, DRC, LVS | clean | no router violation; routing passes; drc passes (54 of 270 windows); lvs passes | no router violation; drc passes; lvs passes (pins traced, no deck in the kit) |
| scan | full scan, chains <= 500 flops | 17 chains, at most 476 flops; all 17 shifted by `make scan-sim` | 17 chains, at most 496 flops |
| clock tree | slew <= 60 ps at TT | 45.9 ps; skew 85.2 ps, port skew 46.1 ps at SS against 55.6 | 49.3 ps; skew 81.0 ps, port skew 37.7 ps |
| static IR drop | <= 3% per rail | 1.20% on the worst rail (VSS) | 1.13% on the worst rail |
| power | reported | 79.3 mW on the workload at TT, 65.0 mW of it SRAM (estimate) | 79.7 mW on the workload at TT, 65.0 mW of it SRAM (estimate) |
| bench, coverage, mutants | BENCH PASS, 90%, mutant bars | pass (17 of 17 bench items); lines 100%, branches 99.4%; mutants 96.7%, control 95% | pass; lines 100%, branches 99.4%, mutants 96.7% |

The flow has these changes since release 1.1. The routed repair
(flow/eco.tcl) first swaps Vt on the failing paths of the routed database
(flow/vt_swaps.tcl), which needs no new wire. Only if the swaps leave a
setup, hold, slew or load miss does it repair with new cells, load the
database's global routes with `grt::have_routes` before its incremental
global route (runs/rsz-0074.rst), and route again. The last Vt swaps
(flow/vt_swap.tcl) work every endpoint under a margin of 5 ps on setup,
with the SRAM setup guard, and 2 ps on hold, and then swap Vt on the clock
paths of port registers outside the port skew limit, early or late, until
the port skew is 3 ps inside sign-off's limits. The repairs after the
clock tree, on routed parasitics and by Vt swap hold the SRAM guard band
of hold at FF (section SRAM guard bands below). Global placement holds
the registers of the sequencer, descriptor FIFO and reference list at the
places of R2's placement (flow/anchors.tcl, runs/place-anchors.rst). At the end of
the global-route stage, each register clock pin over 60 ps of slew at SS
on global-route parasitics moves to the nearest leaf of its own branch,
and the incremental global route routes the two nets again
(flow/grt_post.tcl), so detailed routing routes the mended tree. After
the last swaps, a stage does the same on routed parasitics for any pin
that detailed routing put over the limit, with an ECO route
(flow/clock_sinks.tcl), and another extracts the result and makes the
swaps again (flow/vt_final.tcl). An ECO detailed route (flow/eco_route.tcl)
takes the tree's non-default rule off every net that keeps its wires and
puts it back afterwards, retries a stop on a pin without an access point,
and fails on any violation in its report; such a route sweeps the whole
die once, about 20 minutes on four threads (runs/build-r7.rst).

## SRAM guard bands

The SRAM views of the PDK hold one typical corner, so the macros' 50 ps
setup and hold checks and their 218 ps clock-to-output are also read at SS
and FF. Section 7.7 of the specification bounds the figures at SS and FF
from the PDK's own flip-flops (flow/sram_guard.py) and gives five guard
bands: hold into a macro 11 ps at FF and 28 ps at SS, setup into it 40 ps
and from it 141 ps at SS, and hold from it 75 ps at FF. The flow holds the
guard of hold at FF, and its last Vt swaps (flow/vt_swap.tcl,
flow/vt_final.tcl) that of setup into a macro at SS, by 40 ps more of setup
uncertainty at each macro's clock pin. Its repairs after the clock tree, on routed parasitics
and by Vt swap add 11 ps to the hold uncertainty at each macro's clock pin
(flow/sram_guard.tcl); sign-off reads the project SDC without it. `make
sram-guard` times the routed database one corner a session from the project
SDC and fails on any slack at the macro pins below its guard. It failed on
the database of release 1.1 (hold into a macro at FF 0.4 ps against 11)
and on run R4 (setup into a macro at SS 28.8 ps against 40), passed on run
R7 (hold into a macro 72.2 ps at SS and 13.2 ps at FF, setup into one
47.4 ps and from one 379.8 ps at SS, hold from one 176.8 ps at FF), and
passed on runs R5, S2 and S4: hold into a macro 78.3 ps at SS and 11.5 ps
at FF, setup into one 80.1 ps and from one 352.0 ps at SS, and hold from
one 186.5 ps at FF (S4). On release 1.1 the
other four guards held: hold into a macro 59.4 ps at SS, setup into one
119.6 ps and from one 368.4 ps at SS, and hold from one 172.2 ps at FF.

## Sizing parameter

`LANES` is 4, and 2, 4 and 8 are supported (Myrtlet-SPR specification,
section 1.1). At 8 lanes a window writes two luma words of one bank, so
each luma bank has a commit queue of eight entries that carry the word,
the chroma queue stops the sequencer above four entries instead of two, and
each sample-buffer slot owns a pair of the four chroma macros.
All eight-lane logic sits under conditions on `LANES`. The following table
gives the flow's synthesis at each count (`make sizing`, without wires), the
bench's workload run (`make bench-lanes` at 2 and 8, the sign-off bench at
4), and the period at which the block sends back-to-back CTUs on the sample
stream (the period run of `make bench-lanes`, on the same cases).

| `LANES` | standard cells | synthesis slack at SS | workload cycles a CTU | CTU period at the output | bound |
|---|---|---|---|---|---|
| 2 | 48,898 | +136.2 ps | 2,300 | 2,293 | 3,200 |
| 4 | 49,132 | +132.6 ps | 1,276 | 1,269 | 1,600 |
| 8 | 58,307 | +134.9 ps | 779 (case workload_long, 8-pixel strings) | 770 | 800 |

A run of one-pixel strings (case workload_single, in `make bench-lanes` at
2, 4 and 8 lanes) takes 4,348, 4,348 and 4,292 cycles a CTU, against
bounds of 4,412, 4,412 and 4,300 that the bench derives from the terms of
section 6 of the specification: one cycle a position, 2 cycles a CU start,
3 more for a CU below another (1 at 8 lanes) and 20 for the CTU start, fill
and close. The check failed on a copy of the RTL in which every CU waits
for the pipeline to drain (4,425 cycles at 4 lanes), but not on one in
which only the CUs below another wait so (4,404 cycles), because the bound
leaves about 64 cycles, one a CU, that the design does not use.

The latency records of the case vectors are written by tests/gen_cases.py
for each lane count, and the latency run checks every issue cycle against
its deadline at 2, 4 and 8 lanes. At 8 lanes the bound of 800 cycles holds
only for strings of at least 8 pixels and for lists of up to about 16 new
entries a CU on average (design review F3 and F4). The period run checks
the cycles between the first beats, and between the last beats, of
back-to-back CTUs at the sample stream against 6,400 / `LANES`. At 8 lanes
the drain's 768 reads of a CTU waited 84 cycles for the chroma banks while
the writer committed the next CTU, which gave a period of 853 cycles.
Since each slot owns its chroma macro pair at 8 lanes, the drain never
waits there and the writer's 770 cycles set the period (design review M1).
Only `LANES` 4 is laid out and signed off;
gate-level simulation, timing and layout at 2 and 8 lanes were not run.

## Verification

The top-level bench (tb/spr_tb.sv) makes twelve runs at four lanes under
the sign-off command, comparing every sample beat and tag with the
reference model, and `make bench-lanes` runs its workload and latency runs
at two and eight lanes from a copy of rtl/spr.sv with another default of
`LANES`, and a period run at 2, 4 and 8 lanes with the monitor of
tests/lanes/spr_ctu_period.sv bound into the bench. Three runs hold the
descriptor stream while the unit goes idle: rebuild_idle (a CU header that
reuses entries and brings none, after a pause), close_disabled (a CTU start
with enable clear that finds the last CU of the open CTU short, in a 1x1 and
a 2x1 extent) and fetch_idle (a CU whose row above must be fetched, sent
once the unit is idle, against the 11-cycle latency and a CTU_CYCLES bound
of 149, 133 and 125 at 2, 4 and 8 lanes). The sign-off command takes at most
12 bench runs, so these three follow the edge cases in its edge run, and
`make bench-lanes` runs each on its own at 2, 4 and 8 lanes. Each failed at
all three lane counts on the RTL of 1ba8b00, before the mends of the
reference list, the sequencer and the fetch (for example beat 768 read
1010101010101010 for 1212121212121212, no beat of the open CTU left within
2,000 cycles, and CTU_CYCLES read 153, 137 and 130).

The edge run also holds two cases of a unit gone quiet: reject_idle (a
rejected CU header and a CTU end, with CTU_CYCLES checked against the
cycles between the acceptance of the CTU start and of the CTU end, plus
one) and fetch_header (a CU that fetches its row above at its header may
not write its first luma word later than one whose row above is held). On
this branch the bench passes all 17 items, coverage reaches 100% of lines
and 99.4% of branches, and 29 of 30 mutants and 19 of 20 control mutants
are caught (sign-off groups of CI's test command at aa518d5). Two mutants
survive. The tag queue's slot 1 push-and-pop fault (control) needs three
CTU tags queued at once, which the output FIFO's depth never allows. The
probe of the row above that ignores the tag valid bit (spr_staging.sv, at
2 and 4 lanes) changes nothing that was found reachable: a valid bit is
cleared only by `rst_n` and a CTU start, the probe counts only words above
claimed blocks, and the CU that claimed such a block in the same CTU has
written its last row, and so set the bit, before the probe's result is
used. This rests on that argument and on a monitor of both probe versions
over the sign-off runs (kept out of the tree), not on a proof; the sign-off
command's own equivalence attempt did not decide it.

The chroma commit queue reads each word from the staging buffer as it
leaves, which is correct only while the word leaves before another row of
its parity writes it. `make formal` proves this order for the staging unit
at four and at eight lanes, each by k-induction at depth 12 (sby with
yices, under 40 seconds each), and `make formal-fault` passes only when
the proof fails on a copy of the unit with a planted fault at both lane
counts. The proofs assume what the sequencer guarantees at the unit's
ports (tests/formal/README.rst): the stall and fetch handshakes read from
the sequencer's RTL, and the order of rows, which follows from the CU grid
of the specification but is not proved on the sequencer. At four lanes
rows of one parity are at least seven cycles apart. At eight lanes they
are at least four apart, each chroma row is followed by an odd row of as
many windows, and the words of a row come in ascending order. The luma
bank queue overflow assertion is left out of the eight-lane proof and
rests on the eight-lane bench runs. In every bench run the assertion in
the staging unit also fails any cycle in which a waiting entry no longer
owns its word. The assertion block changes the flow's mapped netlist at
four lanes (49,251 standard cells against 49,501 without it, at commit
acf367f), because Yosys's coarse synthesis sees the assertion cells before
the flow removes them. It adds no logic, and the sign-off command's
equivalence check compares the netlist with the RTL.

## Building and testing

The test command is `bash .ci/run`. It starts the flow through global
placement in the background, checks the case vectors against the reference
model, runs the model's own tests, the unit testbenches, the four-state
reset simulation (with its planted fault), `signoff run signoff/spr.toml
--only lock,design,bench,coverage,mutants`, the lane runs at two, four and
eight lanes and the order proofs with their planted fault, and then the
floorplan check, `signoff run --early` on the placed database and the
floorplan fault tests. A dry run of it with an empty HOME and
`NUM_CORES=4` took 28.6 minutes at commit 795aafd, beside the global and
detailed routes of run R7 on eight threads.

| target | what it does |
|---|---|
| `make synth floorplan place` | flow stages into build/flow (each redone when its inputs' content changes) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | all of the above |
| `make unit` | unit testbenches of the macro FIFO and the register file |
| `make test-signoff` | the sign-off groups that CI runs |
| `make bench-lanes` | workload and latency runs at 2 and 8 lanes, and a workload run on one-pixel strings, a CTU period run and the five runs of a paused descriptor stream at each count of `BENCH_LANES` (default 2 4 8); `BENCH_LANES_FAULT=1` plants a late word and `BENCH_LANES_FAULT=period` lowers the period bound to 767 cycles, and both must fail |
| `make formal` | the chroma order proofs at 4 and 8 lanes; `make formal-fault` passes only when both fail on the planted fault |
| `make sizing` | the flow's synthesis at `SIZING_LANES` (default 2 4 8), cells and slack without wires |
| `make cts grt route` | clock tree, global route (fails on overflow; ends by moving register clock pins over 60 ps of slew at SS to the nearest leaf of their own branch and routing those nets again, flow/grt_post.tcl, report 5_1_clock_sinks.rpt) and detailed route, each kept and redone only when its inputs change |
| `make eco` | Vt swaps on routed parasitics, and only if they leave a miss a repair with incremental routing on the database's global routes (flow/eco.tcl); then Vt swaps up to a margin of 5 ps on setup (with the SRAM setup guard) and 2 ps on hold, and on the clock paths of port registers outside the port skew limit, early or late (flow/vt_swap.tcl); then register clock pins that the detailed route put over 60 ps of slew at SS move to the nearest leaf of their own branch, and only those nets are routed again (flow/clock_sinks.tcl; with none over, nothing is routed); then the result is extracted and the same swaps are made again (flow/vt_final.tcl); reports 5_2_eco.rpt, 5_2_vt_swap.rpt, 5_2_clock_sinks.rpt and 5_2_vt_final.rpt |
| `make final` | fill, final database, SPEF and GDS, then `make reports` |
| `make views` | hand-off views into build/flow/views and their check (`VIEWS_FAULT=rename` or `edge` plants a fault and must fail) |
| `make reports` | slack at SS and FF, clock insertion delay and skew, the approved-cell and SLVT report, the bump feed points against the grid, the layout picture |
| `make sram-guard` | SRAM pin slack at SS and FF against the guard bands (`SRAM_GUARD_FAULT=1` raises every guard by 1 ns and must fail) |
| `make scan-sim` | scan shift simulation through all 17 chains of the newest netlist (`SCAN_BREAK=1` breaks one chain and must fail) |
| `make reset-sim` | four-state Icarus simulation of the resets (design review R6) |
| `make signoff` | every stage that its inputs call for (all of them in an empty work area), the views, scan and reset simulations, unit benches, floorplan check, SRAM guard check and `signoff run signoff/spr.toml` in both modes at SS, TT and FF |

`FLOW_WORK` moves the flow's work area, and `NUM_CORES` (default 8) sets its
threads. At `NUM_CORES=8`, run R7 took 22 minutes from an empty work area
through the clock tree, 20 minutes in global routing, 2 h 2 min in
detailed routing, 17 minutes from the routed repair to the GDS, and
33 minutes more to the end of `make signoff` (runs/build-r7.rst). Detailed routing takes most of the time and
varies most with the machine. `make reports
CELL_BAR=<cell>` bars one more cell in the approved-cell report, which must
then fail.

The project needs these tools on the machine: the `signoff` sign-off
command, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, sby with yices, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest. Only SIGNOFF PASS from `signoff
run` is sign-off.

## RTL freeze

The RTL was frozen at commit 142f2da for release 1.0. Its synthesis gave
50,564 standard cells and the outline of the following table (Myrtlet-SPR
specification, section 10.1), which joined the limits. Release 2.0 keeps
the outline, the pin sides and order and the macro placement of 1.x.

| item | value |
|---|---|
| die width | 171.018 um |
| die height | 143.370 um |
| die_area_um2 | 24,518.85 |
| core | 166.698 x 139.050 um |

An RTL change after the freeze needs a reason from a report, a review or a
failing test, written in its commit. The latency fix rests on the latency
miss of runs/latency-under-load.rst, the lane counts on the accepted
range of section 1.1 of the specification, and the eight-lane chroma
mapping on the CTU period that the period run measured at 8 lanes (853
cycles against 800, design review M1). The mends of the reference list,
the CTU start with enable clear and the fetch of the row above rest on the
bench cases rebuild_idle, close_disabled and fetch_idle, which failed on
the RTL before them at 2, 4 and 8 lanes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `spr` |
| tb/ | top-level testbench and the SRAM models |
| model/ | Python reference model |
| tests/ | case generator, vectors (tests/cases), unit testbenches, lane runs, order proof, floorplan fault tests |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | ORFS configuration and hooks: approved cells, outline, pins, macros, grid, scan, SRAM guard bands, checks |
| signoff/ | sign-off configuration (spr.toml), the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records and report excerpts |
| eco/ | the latency ECO of release 1.1 (patch, stage scripts, sign-off configuration), run only at commit 4656c22 |
