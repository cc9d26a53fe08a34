# Myrtlet-SPR string and palette reconstruction unit

`spr` rebuilds the samples of AVS3 screen-content coding units that use string
prediction. It takes string descriptors and unmatched pixels from the entropy
decoder, writes the 4:2:0 samples of each 64x64 CTU into a banked sample
buffer of twelve 256x32 SRAMs, and sends the finished CTU to the loop filter
as 64-bit sample beats with a 16-bit position tag. A 289-bit fabric bus
crosses the block on its own clock. The block is one flat ASAP7 layout with
16 SRAM macros, built with OpenROAD-flow-scripts at 900 MHz (SS, 0.63 V,
100 C) on the approved cell list, with four pixel lanes.

![Floorplan of the routed block (run P9): macros, pass-through strips and M7 straps](runs/floorplan.png)

The block is **not signed off**. Run P9 took the frozen RTL to a routed
database and GDS with no router violation and ran `make signoff` on it.
Against run P8 it closed the static drop (1.03% and 1.12% against 3%), the
data slew, and the list-rebuild setup path, and it cut the hold buffers from
8,840 to 2,760 and detailed routing from 2 h 14 min to 1 h 38 min
(runs/closure-p9.rst). The sign-off command ends with SIGNOFF OPEN (24
passed; open: drc, slack, clocks), and signoff/pending holds the misses: setup
misses by 40.9 ps at SS on paths from `rst_n`, which the flow had timed
against a 10 ns bound by mistake; hold misses by 6.1 ps at FF on six SRAM
pins after the routed repair; clock slew is 63.2 ps against 60 ps on one
pin; and the new M7 power straps (0.8 um) break rule M7.W.2. flow/vt_swap.tcl
(hold) and the 0.544 um M7 straps in flow/pdn.tcl landed after that run and
have not yet been through a full run. Release 1.0 has not been made, and
LANES 8 is not supported (section below).

## Targets and measured results

The following table gives each target against the latest measured figure,
with the run that made it (runs/README.rst holds the run table). Figures of
P9 are the sign-off command's on the routed database, unless a project
script is named.

| target (SS, 0.63 V, 100 C; hold also at FF) | specification | measured | run |
|---|---|---|---|
| core clock `clk` setup | 900 MHz, slack >= 0 after routing | -40.9 ps, 31 endpoints, TNS -584 ps (paths from `rst_n`) | P9 |
| fabric clock `fab_clk` setup | 1.0 GHz | no `fab_clk` path among the listed failures | P9 |
| hold at FF | slack >= 0 | -6.1 ps on 6 SRAM pins; +3.0 ps after flow/vt_swap.tcl on a copy (flow's figure, not sign-off's) | P9 |
| shift mode | 100 MHz, both corners | setup +7,001 ps at SS; hold as in func | P9 |
| throughput | ctu_cycles x lanes <= 6,400 | 1,340 x 4 = 5,360 (bench workload run) | P9 |
| placed instances | about 48,000 | 50,564 synthesized; 54,730 after placement and its repair (ORFS count, taps included); 55,123 routed standard cells (taps, fill and macros apart) | P9 |
| approved cell list | no cell off the list | no instance off the list (flow/cell_report.py) | P9 |
| SLVT share | <= 28% of instances | 5.55% (3,057 of 55,123) | P9 |
| outline | frozen, die_area_um2 <= 24,519 | 171.018 x 143.370 um, 57.3% utilization when routed | P9 |
| routing | signals M1 to M7, power M8/M9, clean | no router violation, open or short | P9 |
| DRC, LVS | clean | drc fails on M7.W.2 (28 markers, M7 straps 0.8 um); lvs passes (pins traced, no deck in the kit) | P9 |
| scan | full scan, chains <= 500 flops | 17 chains, at most 496 flops; scan shift simulation passes on the routed netlist | P9 |
| clock tree | slew <= 60 ps at TT | 63.2 ps on 1 of 7,640 pins; skew 90.2 ps, port skew 43.7 ps | P9 |
| static IR drop | <= 3% per rail | 1.03% VDD, 1.12% VSS | P9 |
| power | reported | 80.2 mW on the workload at TT, 65.0 mW of it SRAM (estimate) | P9 |
| hand-off views | built and consistent | `make views` and flow/check_views.py pass | P9 |
| gate-level and equivalence | pass | gatesim, equiv, rtl, structure and crossings pass | P9 |
| bench, coverage, mutants | BENCH PASS, 90%, mutant bars | bench, coverage and mutants pass | P9 |

Four mutants survive. Two change no output that the bench can reach
(staging probe valid, fetch request in the scan cycle), one adds reads
only (chroma bank 1 enable stuck at 1), and the tag queue's slot 1
push-and-pop fault needs three CTU tags queued at once, which the output
FIFO's depth never allows.

## Sizing parameter

LANES is 4, and 2 and 4 are supported (Myrtlet-SPR specification, section
1.1). LANES 8 is open. An implementation with per-bank luma commit queues
passed the bench at 8 lanes (780 cycles a CTU on eight-pixel strings,
against the bound of 800), but it changed the synthesized netlist at LANES 4
and the two netlists were not proven equivalent, so it is not in this
repository. A probe at LANES 2 of the present RTL found the bench's latency
run failing by one cycle on chroma words; whether the bench's deadline or
the design is at fault at two lanes is not settled.

## Building and testing

The test command is `bash .ci/run`. It checks the case vectors against the
reference model, runs the model's own tests, the unit testbenches and the
four-state reset simulation (with its planted fault), runs
`signoff run signoff/spr.toml --only lock,design,bench,coverage,mutants`, and takes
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
| `make cts grt route` | clock tree, global route (fails on overflow) and detailed route, each kept and redone only when its inputs change |
| `make eco` | repair on routed parasitics with incremental routing (flow/eco.tcl), then Vt swaps for the last misses (flow/vt_swap.tcl); reports 5_2_eco.rpt and 5_2_vt_swap.rpt |
| `make final` | fill, final database, SPEF and GDS, then `make reports` |
| `make views` | hand-off views into build/flow/views and their check (`VIEWS_FAULT=rename` or `edge` plants a fault and must fail) |
| `make reports` | slack at SS and FF, clock insertion delay and skew, the approved-cell and SLVT report, the bump feed points against the grid, the layout picture |
| `make scan-sim` | scan shift simulation through all 17 chains of the newest netlist (`SCAN_BREAK=1` breaks one chain and must fail) |
| `make reset-sim` | four-state Icarus simulation of the resets (design review R6) |
| `make signoff` | every stage that its inputs call for (all of them in an empty work area), the views, scan and reset simulations, unit benches, floorplan check, then `signoff run signoff/spr.toml` in both modes at SS, TT and FF |

`FLOW_WORK` moves the flow's work area, and `NUM_CORES` (default 8) sets its
threads. `make reports CELL_BAR=<cell>` bars one more cell in the
approved-cell report, which must then fail.

The project needs these tools on the machine: the `signoff` sign-off
command, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with pytest.
Only SIGNOFF PASS from `signoff run signoff/spr.toml` is sign-off.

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
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and report excerpts |
