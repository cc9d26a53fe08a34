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
signoff/spr.toml. After run S4 (runs/build-s2.rst) three RTL faults were
mended: a CU header that reuses entries and brings none, sent after a
pause, read the entries of the old list; a CTU start with enable clear did
not close an open CTU whose blocks were all claimed but whose last CU was
short, so no sample left; and a CU that fetches its row above after the
unit went idle missed the 11-cycle latency. The last Vt swaps now hold
their margins, which had reached the timing query in seconds. The mended
RTL placed as the mirror image of the earlier runs and missed by 229 ps
(run R3), so the registers of the sequencer, descriptor FIFO and reference
list are anchored during global placement (runs/place-anchors.rst). Run R4
lays out the mended RTL with the anchors. It routed with no violation and
met setup and hold in sign-off (slack 36 of 36 items), but sign-off's
clocks check failed on port skew on `clk` at SS (55.62 ps against
55.55 ps, one late register) and on one flip-flop clock pin's slew at TT
(79.3 ps against 60 ps, a register that the tree builder hung on a leaf
46 um away), and `make sram-guard` on setup into the output FIFO's odd
macro at SS (28.8 ps against 40 ps); R4's `make signoff` and release run
had not ended when the session that ran them closed (runs/build-r4.rst).
The flow now mends all three on the routed database (runs/build-r5.rst):
the port skew swaps also speed the clock path of a late register, the last
Vt swaps hold the setup guard into the macros, a new stage moves a clock
pin of slow slew to the nearest leaf of its own branch and routes again,
and the swaps are then made again on the new extraction. Run R5 takes R4's
work area through these stages.
In R5's `make signoff` (work area of R4, stages from the routed repair on
run again at b19a82f), the views, scan (17 chains), reset, unit and
floorplan checks passed, and `make sram-guard` passed all five guards
(setup into the output FIFO's odd macro 63.7 ps against 40 ps). Its
`signoff run signoff/spr.toml` ended SIGNOFF FAIL with 28 checks passed
(among them slack, 36 of 36, setup +7.5 ps at SS and hold +2.3 ps at FF;
routing; DRC on 54 of 270 windows; LVS; equivalence; bench, coverage,
mutants and gate-level simulation; record, 18 of 18) and one failed:
clocks, only on the three pending rows of R4's misses, under which nothing
failed any more. With those rows removed (c3e07bc), `signoff run --only
clocks` on R5 passed 22 of 22 items (worst clock pin slew 47.5 ps at TT).
The moved clock pin's detailed route ended with 894 spacing violations on
clock nets by the router's own count, which the flow's stage did not catch
then and now fails on (runs/build-r5.rst), so a `make` of this commit
that meets the same route stops in that stage; why a new router session
reads those nets so is open.
The release run of R5 with the rows removed, `signoff run
signoff/spr.toml --release -D work=build/flow -j 14` from a clone of
c3e07bc on R5's work area, ended in SIGNOFF PASS (29 passed; frozen,
antenna, rebuilt, levels and faults not applicable; record 18 of 18), so
the mended RTL is signed off on R5's layout (runs/build-r5.rst). It is not
yet named release 2.0: R5's layout was not built from an empty work area,
and a `make` of this commit that meets R5's clock pin route stops there.
Release 1.1 stays the last named release until a `make signoff` of a
release commit from an empty work area and its release run end in
SIGNOFF PASS.

Each earlier release is rebuilt from a clean checkout of its commit and an
empty work area, as the following table gives.

| release | commit | build | signed off by |
|---|---|---|---|
| 1.0 | c8e7236 | `make signoff` | `signoff run signoff/spr.toml` (runs P10 and P11) |
| 1.1 | 4656c22 | `make signoff`, which builds 1.0 and then the latency ECO (`make latency`) | `signoff run signoff/spr_eco.toml` (run R1) |

## Targets and measured results

The following table gives each target against the figures of run R5, the
mended RTL of this branch, which are those of its `signoff run
signoff/spr.toml --release` (SIGNOFF PASS, equal to those of its `make
signoff`), and beside them those of release run R1 (release 1.1), which
are those of its `signoff run signoff/spr_eco.toml --release`, unless a
project script is named. runs/README.rst holds the run table.

| target (SS, 0.63 V, 100 C; hold also at FF) | specification | R5 (b19a82f; SIGNOFF PASS in its release run at c3e07bc) | release 1.1 (R1) |
|---|---|---|---|
| core clock `clk` setup | 900 MHz, slack >= 0 after routing | +7.5 ps (worst of both clocks, func, SS) | +5.7 ps (worst of both clocks, func, SS) |
| fabric clock `fab_clk` setup | 1.0 GHz | met (within the worst above) | met (within the worst above) |
| hold at FF | slack >= 0 | +2.3 ps, into `u_desc_fifo.input_data[2]` | +0.4 ps, on an SRAM write-data pin |
| SRAM guard bands | specification, section 7.7 | all five held (`make sram-guard`): hold into a macro 13.0 ps at FF against 11, setup into one 63.7 ps at SS against 40 | hold into a macro at FF 0.4 ps against 11 (`make sram-guard` fails) |
| shift mode | 100 MHz, both corners | setup +7,110.6 ps at SS | setup +7,117 ps at SS |
| throughput | ctu_cycles x lanes <= 6,400 | 1,276 x 4 = 5,104 (bench workload run) | 1,276 x 4 = 5,104 |
| latency | 11 cycles without contention (specification, sections 7.1 and 7.6) | met in the bench's latency run and the cases of a paused stream (bench passes 17 of 17) | met in the same cases but b2b_banks, which 1.1's bench lacks |
| placed instances | about 48,000 | 49,132 standard cells synthesized; 52,997 routed standard cells | 49,511 synthesized (patched RTL); 53,370 routed standard cells |
| approved cell list | no cell off the list | no instance off the list (flow/cell_report.py) | no instance off the list (flow/cell_report.py) |
| SLVT share | <= 28% of instances | 6.79% (3,598 of 52,997) | 6.04% (3,224 of 53,370) |
| outline | frozen, die_area_um2 <= 24,519 | 171.018 x 143.370 um, 56.2% utilization when routed; LEF not compared with 1.1's | 171.018 x 143.370 um, 56.4% utilization when routed |
| routing, DRC, LVS | clean | routing passes; drc passes (54 of 270 windows); lvs passes; the moved clock pin's route ended with 894 spacing violations by the router's own count (open) | no router violation; drc passes; lvs passes (pins traced, no deck in the kit) |
| scan | full scan, chains <= 500 flops | 17 chains, at most 476 flops; all 17 shifted by `make scan-sim` | 17 chains, at most 496 flops |
| clock tree | slew <= 60 ps at TT | 47.5 ps; skew 85.5 ps, port skew 50.8 ps at SS against 55.6 | 49.3 ps; skew 81.0 ps, port skew 37.7 ps |
| static IR drop | <= 3% per rail | 1.19% on the worst rail (VSS) | 1.13% on the worst rail |
| power | reported | 79.3 mW on the workload at TT, 65.0 mW of it SRAM (estimate) | 79.7 mW on the workload at TT, 65.0 mW of it SRAM (estimate) |
| bench, coverage, mutants | BENCH PASS, 90%, mutant bars | pass (17 of 17 bench items); lines 100%, branches 99.4%; mutants 96.7%, control 95% | pass; lines 100%, branches 99.4%, mutants 96.7% |

The flow takes seven changes since release 1.1. The routed repair
(flow/eco.tcl) first swaps Vt on the failing paths of the routed database
(flow/vt_swaps.tcl), which needs no new wire. Only if the swaps leave a
setup, hold, slew or load miss does it repair with new cells, load the
database's global routes with `grt::have_routes` before its incremental
global route (runs/rsz-0074.rst), and route again, because that detailed
route runs over the whole die at about 20 minutes an iteration (run S1,
runs/build-s1.rst). In S2 the swaps took setup at SS from -27.8 ps to
+4.4 ps and hold at FF from -5.1 ps to +0.5 ps by the flow's figures, with
15 cells swapped and nothing routed. The last Vt swaps (flow/vt_swap.tcl)
work every endpoint under a margin of 5 ps on setup and 2 ps on hold, as
the latency ECO's did, and then swap clock buffers above the earliest port registers to RVT
until the port skew is 3 ps inside sign-off's limits; in S4 seven buffers
took the port skew on `clk` from 63.3 ps to 47.0 ps by the flow's timing.
The repairs after the clock tree, on routed parasitics and by Vt swap hold
the SRAM guard band of hold at FF (section SRAM guard bands below). Until
5c0de42 the swaps passed their margins to the timing query in seconds,
which it reads in ps, so only failing endpoints were worked: S4's last
swaps started at +4.4 ps setup and +0.5 ps hold and made no timing swap.
In R4 the routed repair's swaps started from endpoints at +0.2 to
+4.8 ps setup and 0.0 to +1.3 ps hold, and ended at +7.5 ps and +2.0 ps
(runs/build-r4.rst). Global placement holds the registers of the sequencer,
descriptor FIFO and reference list at the places of R2's placement
(flow/anchors.tcl, runs/place-anchors.rst). After the last swaps, a
stage moves each register clock pin over 60 ps of slew at SS to the
nearest leaf of its own branch and routes the moved nets again
(flow/clock_sinks.tcl), and another extracts the result and makes the
swaps again (flow/vt_final.tcl). The detailed route of such a move sweeps
the whole die: in R5 it took over two hours, in two attempts, for one pin
(runs/build-r5.rst), and a route that ends with violations now stops the
stage.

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
R5 (hold into a macro 72.9 ps at SS and 13.0 ps at FF, setup into one
63.7 ps and from one 383.3 ps at SS, hold from one 177.0 ps at FF), and
passed on runs S2 and S4: hold into a macro 78.3 ps at SS and 11.5 ps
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
`NUM_CORES=4` took 32.8 minutes at commit aa518d5, beside a detailed route
on eight threads (15.1 minutes at 73c5527, before the five bench cases of a
paused descriptor stream; the mutant check alone took 22 minutes at
aa518d5).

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
| `make cts grt route` | clock tree, global route (fails on overflow) and detailed route, each kept and redone only when its inputs change |
| `make eco` | Vt swaps on routed parasitics, and only if they leave a miss a repair with incremental routing on the database's global routes (flow/eco.tcl); then Vt swaps up to a margin of 5 ps on setup (with the SRAM setup guard) and 2 ps on hold, and on the clock paths of port registers outside the port skew limit, early or late (flow/vt_swap.tcl); then register clock pins over 60 ps of slew at SS move to the nearest leaf of their own branch, and only those nets are routed again (flow/clock_sinks.tcl); then the result is extracted and the same swaps are made again, since that route changes wires across the die (flow/vt_final.tcl); reports 5_2_eco.rpt, 5_2_vt_swap.rpt, 5_2_clock_sinks.rpt and 5_2_vt_final.rpt |
| `make final` | fill, final database, SPEF and GDS, then `make reports` |
| `make views` | hand-off views into build/flow/views and their check (`VIEWS_FAULT=rename` or `edge` plants a fault and must fail) |
| `make reports` | slack at SS and FF, clock insertion delay and skew, the approved-cell and SLVT report, the bump feed points against the grid, the layout picture |
| `make sram-guard` | SRAM pin slack at SS and FF against the guard bands (`SRAM_GUARD_FAULT=1` raises every guard by 1 ns and must fail) |
| `make scan-sim` | scan shift simulation through all 17 chains of the newest netlist (`SCAN_BREAK=1` breaks one chain and must fail) |
| `make reset-sim` | four-state Icarus simulation of the resets (design review R6) |
| `make signoff` | every stage that its inputs call for (all of them in an empty work area), the views, scan and reset simulations, unit benches, floorplan check, SRAM guard check and `signoff run signoff/spr.toml` in both modes at SS, TT and FF |

`FLOW_WORK` moves the flow's work area, and `NUM_CORES` (default 8) sets its
threads. At `NUM_CORES=8`, run S1 took 2 h 14 min from an empty work area
to the end of detailed routing (1 h 36 min of it in detailed routing), and
the routed repair's detailed route then ran about 55 minutes before it
stopped. Detailed routing takes most of the time and varies most with the
machine. `make reports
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
