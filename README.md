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

Release 1.1 is commit 4656c22, and its sign-off configuration is
signoff/spr_eco.toml: release 1.0 with the fix of a latency miss entered as a
functional ECO on the routed 1.0 database (section Latency ECO). Release run
R1 rebuilt it from a clean checkout of that commit and an empty work area
with one `make signoff NUM_CORES=8`, which builds 1.0 and applies the ECO,
and `signoff run signoff/spr_eco.toml --release` then ended in SIGNOFF PASS
(runs/release-r1.rst; doc/release.rst gives the release notes of 1.1 and
1.0).

Release 1.0 is commit c8e7236, signed off in run P10 and rebuilt from an
empty work area with the same figures in run P11 (runs/closure-p10.rst,
runs/rebuild-p11.rst). Its configuration, signoff/spr.toml, carries the
latency miss: the latency run of the present testbench checks descriptors
and pixels sent back to back, issue cycle by issue cycle, against section
7.6 of the specification, and the 1.0 RTL misses by up to 5 cycles at four
lanes. The miss, and the coverage, mutant and gate-level checks that need
every bench run to pass, stand in signoff/pending, so `signoff run
signoff/spr.toml` ends SIGNOFF OPEN; it did so in R1.

## Targets and measured results

The following table gives each target against the figures of release run
R1 at commit 4656c22 (release 1.1, signoff/spr_eco.toml), which are those of
its `signoff run signoff/spr_eco.toml --release` on the ECO database unless a
project script is named, and beside them those of run P10 (release 1.0,
signoff/spr.toml), which R1 rebuilt with the same figures. runs/README.rst
holds the run table.

| target (SS, 0.63 V, 100 C; hold also at FF) | specification | release 1.1 (R1) | release 1.0 (P10) |
|---|---|---|---|
| core clock `clk` setup | 900 MHz, slack >= 0 after routing | +5.7 ps (worst of both clocks, func, SS) | +0.5 ps |
| fabric clock `fab_clk` setup | 1.0 GHz | met (within the worst above) | met |
| hold at FF | slack >= 0 | +0.4 ps, on an SRAM write-data pin | +2.5 ps, on an SRAM write-data pin |
| shift mode | 100 MHz, both corners | setup +7,117 ps at SS; hold as in func | setup +7,106 ps |
| throughput | ctu_cycles x lanes <= 6,400 | 1,276 x 4 = 5,104 (bench workload run) | 1,340 x 4 = 5,360 |
| placed instances | about 48,000 | 49,511 synthesized (patched RTL); 53,370 routed standard cells (taps, fill and macros apart) | 50,564; 54,192 |
| approved cell list | no cell off the list | no instance off the list (flow/cell_report.py) | the same |
| SLVT share | <= 28% of instances | 6.04% (3,224 of 53,370) | 5.72% (3,101 of 54,192) |
| outline | frozen, die_area_um2 <= 24,519 | 171.018 x 143.370 um, 56.4% utilization when routed | the same outline, 57.0% |
| routing | signals M1 to M7, power M8/M9, clean | no router violation, open or short | the same |
| DRC, LVS | clean | drc passes; lvs passes (pins traced, no deck in the kit) | the same |
| scan | full scan, chains <= 500 flops | 17 chains, at most 496 flops; scan shift simulation passes on the routed ECO netlist | 17 chains, at most 496 flops |
| clock tree | slew <= 60 ps at TT | 49.3 ps; skew 81.0 ps, port skew 37.7 ps | 49.3 ps; 83.4 ps, 37.3 ps |
| static IR drop | <= 3% per rail | 1.13% on the worst rail | 1.13% |
| power | reported | 79.7 mW on the workload at TT, 65.0 mW of it SRAM (estimate) | 79.8 mW, 65.0 mW SRAM |
| hand-off views | built and consistent | `make latency-views` and flow/check_views.py pass | `make views` passes |
| gate-level and equivalence | pass | gatesim (the latency run on the routed ECO netlist among its 24 items), equiv against the patched synthesis, rtl, structure and crossings pass | passed in P10; open on the present bench, whose latency run gatesim runs too |
| ECO | cells added (goal <= 2,300), frozen ports, pins, outline, placement | 2,192 added, 3,014 removed, 54 resized, 84 moved; frozen passes | -- |
| bench, coverage, mutants | BENCH PASS, 90%, mutant bars | pass (17 of 17 bench items); lines 100%, branches 99.4%, mutants 96.7% | passed in P10 on the earlier bench; open on the present one (R1: bench 16 of 17, the latency run misses) |
| latency | 11 cycles without contention (specification, sections 7.1 and 7.6) | met, back to back too (cases latency, b2b_strings, b2b_runs, b2b_words, b2b_chroma) | missed back to back by up to 5 cycles (runs/latency-under-load.rst) |

Setup at SS is met by 5.7 ps in release 1.1, from the sequencer's
`queue_count[2]` into the list rebuild at `u_ref_list.g_next[8].entry_data[10]`,
and hold at FF by 0.4 ps at the write-data pin `wd_in[14]` of the chroma
bank 3 macro, whose timing rests on typical-only views
(runs/eco-latency.rst and runs/release-r1.rst give the paths before and
after the ECO).

In release 1.0 setup at SS is met by only 0.5 ps, on the list rebuild into
`u_ref_list.g_next[4].entry_data[13]`. In P10 the repair on routed
parasitics stopped at its first move with RSZ-0074 (a global route that
reached 1 of 8 pins of one net) and changed nothing; Vt swaps on the routed
database (flow/vt_swap.tcl) took the last 18.9 ps of setup and 7.1 ps of
hold. The stop has since been traced (runs/rsz-0074.rst): the global router
held no routes, because `global_route -start_incremental` does not load the
database's guides, and a rebuffering move needs them. Loading them with
`grt::have_routes` first lets the repair run in a copy of the database. The
1.0 script is kept as it is, and the latency ECO's repair loads the
guides this way. The 1.0 Vt swap goes on
swapping the cells of a failing path after its endpoint passes, so it spends
SLVT cells and leakage that no check asks for (in P10 one endpoint went from
-18.9 ps to +131.9 ps over nine swaps). The script is kept as it is, so that
make rebuilds the 1.0 database, and the ECO's Vt step stops at its margin
of 5 ps.

Four mutants survive on the 1.0 RTL. Two change no output that the bench
can reach (staging probe valid, fetch request in the scan cycle), one adds
reads only (chroma bank 1 enable stuck at 1), and the tag queue's slot 1
push-and-pop fault needs three CTU tags queued at once, which the output
FIFO's depth never allows. On the patched RTL of release 1.1 three survive:
the two that change no reachable output and the tag queue's fault.

## Sizing parameter

LANES is 4, and 2 and 4 are supported (Myrtlet-SPR specification, section
1.1). LANES 8 is open. An implementation with per-bank luma commit queues
passes the bench at 8 and 2 lanes (780 cycles a CTU on eight-pixel strings,
against the bound of 800), but its synthesized netlist at LANES 4 has 50,457
cells against the signed-off 50,564, and a Yosys equivalence proof of the
two netlists fails, so it is not in this repository.

The latency records of the case vectors are written for four lanes, so at
LANES 2 the latency run fails on its lane check and the latency at two lanes
is not checked.

## Latency ECO

The latency miss is being fixed as a functional ECO on the 1.0 database, so
that the 1.0 RTL and flow scripts stay as they are and make still rebuilds
the 1.0 database. The RTL fix is eco/latency.patch, which make applies to a
copy of the RTL in build/eco (`make eco-rtl`). It joins the next string, or
the first pixel of an unmatched run, to the tail of a string whatever its
length, loads a CU's first string straight into the current string register,
and queues chroma commits as bank and address only, reading each word from
the staging buffer as it leaves and queueing no word twice. The 256 data
bits of the chroma queue go, and one register is added, `current_fresh`:
a string loaded straight into the current register takes its list value
from the next-string register a cycle later, which keeps the reference-list
read off `current_value`. The patch also chooses the entering string from
registers alone and decides the row end from the column register, so that
the late stall and `current_from_next` select as in 1.0 (runs/eco-latency.rst
gives the paths that this removed). A queued word is read
when it leaves, which is correct only while it leaves before another row of
its parity writes the word. That order is argued in section 7.6 of the
specification but not proved, and rests on the bench. On the patched RTL the
workload run gives 1,276 cycles a CTU. signoff/spr_eco.toml
is the ECO's configuration, with the same limits, a `[frozen]` table that
starts from the 1.0 database, and a goal of at most 2,300 cells added. CI runs
its bench, coverage and mutant checks on the patched RTL (`make test-eco`),
and all three pass. Three mutants survive there, the staging probe valid,
the fetch request in the scan cycle and the tag queue's slot 1 push-and-pop
fault, as on the 1.0 RTL.

`make latency` enters the change into the routed 1.0 database as a scripted
stage (eco/run_eco.sh, on `ECO_CORES`=14 threads) and writes the flow variant
`latency` of the same work area: it finds the changed endpoints by
simulation and proof, copies their cones from the patched synthesis, reuses
database nets proved equal, places the new cells beside their fan-in and
fan-out with the start cells locked, repairs only the touched nets on the
database's own global routes, routes the touched nets again with the
detailed router, swaps Vt on the last setup misses up to a 5 ps margin, and
runs the flow's fill, final and GDS steps. One flop is added
(`u_sequencer.current_fresh`), on the clock leaf and scan chain of its
neighbour `current_value[0]`. `make latency-frozen` compares the except list
that the stage writes with the committed signoff/spr_eco.frozen.toml, and
`make latency-views` builds the ECO's hand-off views. `make signoff` runs
all three after the 1.0 sign-off, with the scan shift simulation of the ECO
netlist and `signoff run signoff/spr_eco.toml`.

Run E1 (runs/eco-latency.rst) made the stage on the work area of run P11:
2,192 cells added and 3,014 removed against the 1.0 database, setup at SS
+5.7 ps and 9 Vt swaps by the flow's extraction, and scan shift simulation
passing on all 17 chains. `signoff run signoff/spr_eco.toml` on that
database ended in SIGNOFF PASS (29 passed, hold at FF +0.4 ps). Release run
R1 then made the whole of it, 1.0 and the ECO, with one `make signoff` from
a clean checkout of 4656c22 and an empty work area, and its ECO steps wrote
the same plan and except list as E1; `signoff run signoff/spr_eco.toml
--release` on its database ended in SIGNOFF PASS with the figures of the
table above (runs/release-r1.rst).

## Building and testing

The test command is `bash .ci/run`. It checks the case vectors against the
reference model, runs the model's own tests, the unit testbenches and the
four-state reset simulation (with its planted fault), runs
`signoff run signoff/spr.toml --only lock,design,bench,coverage,mutants` and the
same groups of signoff/spr_eco.toml on the patched RTL, and takes
the flow through global placement with the floorplan check and
`signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make synth floorplan place` | flow stages into build/flow (each redone when its inputs' content changes) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | all of the above |
| `make unit` | unit testbenches of the macro FIFO and the register file |
| `make test-signoff` | the sign-off groups that CI runs |
| `make eco-rtl` | the 1.0 RTL with eco/latency.patch applied, in build/eco/src |
| `make eco-synth` | synthesis of the patched RTL into build/eco/flow, the reference of the ECO's equivalence check |
| `make test-eco` | `signoff run signoff/spr_eco.toml --only lock,design,bench,coverage,mutants` on the patched RTL |
| `make latency` | the latency ECO on the routed 1.0 database, into the flow variant latency (ECO_CORES threads, default 14) |
| `make latency-frozen` | the ECO's `[frozen]` except list against signoff/spr_eco.frozen.toml |
| `make latency-views` | hand-off views of the ECO database into build/flow/views_latency |
| `make scan-sim SCAN_VARIANT=latency` | scan shift simulation of the ECO netlist |
| `make cts grt route` | clock tree, global route (fails on overflow) and detailed route, each kept and redone only when its inputs change |
| `make eco` | repair on routed parasitics with incremental routing (flow/eco.tcl), then Vt swaps for the last misses (flow/vt_swap.tcl); reports 5_2_eco.rpt and 5_2_vt_swap.rpt |
| `make final` | fill, final database, SPEF and GDS, then `make reports` |
| `make views` | hand-off views into build/flow/views and their check (`VIEWS_FAULT=rename` or `edge` plants a fault and must fail) |
| `make reports` | slack at SS and FF, clock insertion delay and skew, the approved-cell and SLVT report, the bump feed points against the grid, the layout picture |
| `make scan-sim` | scan shift simulation through all 17 chains of the newest netlist (`SCAN_BREAK=1` breaks one chain and must fail) |
| `make reset-sim` | four-state Icarus simulation of the resets (design review R6) |
| `make signoff` | every stage that its inputs call for (all of them in an empty work area), the views, scan and reset simulations, unit benches, floorplan check, `signoff run signoff/spr.toml` in both modes at SS, TT and FF, then the latency ECO, its views and scan simulation, and `signoff run signoff/spr_eco.toml` |

`FLOW_WORK` moves the flow's work area, and `NUM_CORES` (default 8) sets its
threads; the latency ECO runs on `ECO_CORES` (default 14). At
`NUM_CORES=8`, `make signoff` from an empty work area, which builds 1.0 and
then the ECO, took 5 h 27 min in release run R1 (1 h 35 min in the detailed
routing of 1.0 and 1 h 51 min in that of the ECO; runs/release-r1.rst).
Before the ECO joined the target, the 1.0 part alone took 2 h 54 min in run
P11, and 5 h 26 min on another machine of the same kind (2 h 57 min in
detailed routing). Detailed routing takes most of the time and varies most
with the machine, so on a slower machine the whole target takes longer than
R1's 5 h 27 min. `make reports CELL_BAR=<cell>` bars one more cell in the
approved-cell report, which must then fail.

The project needs these tools on the machine: the `signoff` sign-off
command, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with pytest.
Only SIGNOFF PASS from `signoff run` is sign-off. signoff/spr_eco.toml is
the signed-off configuration, that of release 1.1; signoff/spr.toml is the
1.0 configuration, which carries the latency miss and ends SIGNOFF OPEN.

## RTL freeze

The RTL is frozen at commit 142f2da. Its synthesis gives 50,564 standard
cells and the outline of the following table (Myrtlet-SPR specification,
section 10.1), which can now join the limits.

| item | value |
|---|---|
| die width | 171.018 um |
| die height | 143.370 um |
| die_area_um2 | 24,518.85 |
| core | 166.698 x 139.050 um |

After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `spr` |
| tb/ | top-level testbench and the SRAM models |
| model/ | Python reference model |
| tests/ | case generator, vectors (tests/cases), unit testbenches, floorplan fault tests |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | ORFS configuration and hooks: approved cells, outline, pins, macros, grid, scan, checks |
| signoff/ | sign-off configurations of 1.0 (spr.toml) and of the latency ECO (spr_eco.toml), the locked limits and the pending list |
| eco/ | the latency fix as an RTL patch, the ECO's design file, and the layout ECO stage (run_eco.sh and its scripts) |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and report excerpts |
