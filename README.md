# Myrtlet-SPR string and palette reconstruction unit

`spr` rebuilds the samples of AVS3 screen-content coding units that use string
prediction. It takes string descriptors and unmatched pixels from the entropy
decoder, writes the 4:2:0 samples of each 64x64 CTU into a banked sample
buffer of twelve 256x32 SRAMs, and sends the finished CTU to the loop filter
as 64-bit sample beats with a 16-bit position tag. A 289-bit fabric bus
crosses the block on its own clock. The block is one flat ASAP7 layout with
16 SRAM macros, built with OpenROAD-flow-scripts at 900 MHz (SS, 0.63 V,
100 C) on the approved cell list, with four pixel lanes.

![Routed layout](runs/routed.png)

The block is **not signed off**. Run P8 took the frozen RTL from a clean
work area to a routed database and GDS with no router violation, and the
sign-off command passed every check but four: setup misses by 38.0 ps at
SS on 58 endpoints, hold by 3.9 ps at FF on two, data slew on 97 pins and
clock slew on two, and the static drop reads 3.85% against 3%. These stand
in signoff/pending with their figures, so the command ends with SIGNOFF
OPEN, and runs/signoff-p8.rst gives the cause of each. No repair has yet been run on the routed parasitics.

## Targets and measured results

The following table gives each target against the latest measured figure,
with the run that made it (runs/README.rst holds the run table). Figures of
P8 are the sign-off command's on the routed database, unless a project
script is named.

| target (SS, 0.63 V, 100 C; hold also at FF) | specification | measured | run |
|---|---|---|---|
| core clock `clk` setup | 900 MHz, slack >= 0 after routing | -38.0 ps, 58 endpoints, TNS -619 ps (list rebuild into the next list) | P8 |
| fabric clock `fab_clk` setup | 1.0 GHz | -5.7 ps at fab_in_data[255] | P8 |
| register clock `reg_clk` setup | 100 MHz | met (+5,089 ps in the flow's report) | P8 |
| hold at FF | slack >= 0 | -3.9 ps on 2 endpoints (chroma SRAM write data); +33.8 ps at SS | P8 |
| shift mode | 100 MHz, both corners | setup +7,090 ps at SS; hold as in func (-3.9 ps at FF) | P8 |
| throughput | ctu_cycles x lanes <= 6,400 | 1,340 x 4 = 5,360 (bench workload run) | P8 |
| latency | first window within 11 cycles | bench latency run passes | P8 |
| placed instances | about 48,000 | 50,564 cells synthesized; 60,549 placed standard cells after tree and repair (taps, fill and the 16 macros apart) | P8 |
| approved cell list | no cell off the list | no instance off the list (flow/cell_report.py on 6_final.odb) | P8 |
| SLVT share | <= 28% of instances | 4.95% (2,999 of 60,549) | P8 |
| outline | 1.2:1 at 54% starting utilization | 171.018 x 143.370 um, 58.9% utilization when routed | P8 |
| pins and floorplan | fab west/east, desc/pix/reg north, smp south | floorplan check passes (47 items) | P8 |
| routing | signals M1 to M7, power M8/M9, clean | no router violation, open or short; no signal wire on M8 or M9 | P8 |
| DRC, LVS | clean | drc passes (no judged marker in 54 of 270 windows); lvs passes (pins traced, no LVS deck in the kit) | P8 |
| scan | full scan, chains <= 500 flops | 17 chains, at most 496 flops, all 7,640 flops; scan shift simulation passes on the routed netlist | P8 |
| clock tree | slew <= 60 ps at TT | 62.9 ps on 2 of 7,640 pins; skew 93.6 ps, port skew 47.5 ps | P8 |
| static IR drop | <= 3% per rail | 3.85% VDD, 3.72% VSS (bumps at 50 um, 1.5 mW a SRAM) | P8 |
| power | reported | 80.3 mW on the workload at TT, 65.0 mW of it SRAM (estimate) | P8 |
| gate-level and equivalence | pass | gatesim, equiv, rtl, structure and crossings pass | P8 |
| bench, coverage, mutants | BENCH PASS, 90%, mutant bars | 12 runs pass; 100% lines, 99.4% branches; 29 of 30 and 17 of 20 mutants caught | P8 |

Four mutants survive. Two change no output that the bench can reach
(staging probe valid, fetch request in the scan cycle), one adds reads
only (chroma bank 1 enable stuck at 1), and the tag queue's slot 1
push-and-pop fault needs three CTU tags queued at once, which the output
FIFO's depth never allows. LANES is 4. The lane count moves the cell count
by less than 1%, so no value from 2 to 8 comes near 48,000, and the design
supports only 2 and 4 (Myrtlet-SPR specification, section 1.1).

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
| `make eco` | repair on routed parasitics with incremental routing (flow/eco.tcl), with its report in reports/asap7/spr/base/5_2_eco.rpt |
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
| doc/ | specification, interface, design review |
| runs/ | run table, run records and report excerpts |
