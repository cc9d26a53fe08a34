# Myrtlet-SPR string and palette reconstruction unit

`spr` rebuilds the samples of AVS3 screen-content coding units that use string
prediction. It takes string descriptors and unmatched pixels from the entropy
decoder, writes the 4:2:0 samples of each 64x64 CTU into a banked sample
buffer of twelve 256x32 SRAMs, and sends the finished CTU to the loop filter
as 64-bit sample beats with a 16-bit position tag. A 289-bit fabric bus
crosses the block on its own clock. The block is one flat ASAP7 layout with
16 SRAM macros, built with OpenROAD-flow-scripts at 900 MHz (SS, 0.63 V,
100 C) on the approved cell list, with four pixel lanes.

![Placed layout](runs/placed.png)

The block is **not signed off**. The CI flow takes it through global
placement with stitched scan chains. A first pass went on through the clock
tree and global routing and was stopped in detailed routing, so no routed
database, GDS or sign-off run exists yet (signoff/pending lists every open
item).

## Targets and measured results

The following table gives each target against the latest measured figure,
with the run that made it (runs/README.rst holds the run table).

| target (SS, 0.63 V, 100 C; hold also at FF) | specification | measured | run |
|---|---|---|---|
| core clock `clk` setup | 900 MHz, slack >= 0 after routing | +57.2 ps after global placement with scan chains (ideal clocks, minimum period 1,053.8 ps); -145.7 ps at global route of the first pass (P4, older RTL) | P6, 5eeb63d |
| fabric clock `fab_clk` setup | 1.0 GHz | +118.6 ps after global placement | P6, 5eeb63d |
| register clock `reg_clk` setup | 100 MHz | +5,200 ps after global placement | P6, 5eeb63d |
| hold at FF | slack >= 0 | -9.6 ps after the clock tree and its repair, -31.8 ps at global route | P4, 82d2d2e |
| throughput | ctu_cycles x lanes <= 6,400 | 1,340 x 4 = 5,360 (bench workload run) | CI dry run, 5eeb63d |
| latency | first window within 11 cycles | bench latency run passes | CI dry run, 5eeb63d |
| placed instances | about 48,000 | 49,198 standard cells after global placement, 68,675 after the clock tree and hold repair of the first pass (taps, fill and the 16 macros apart) | P6, P4 |
| approved cell list | no cell off the list | don't-use list of 230 cells applied in synthesis; routed-netlist report not yet made | P3, 07e8472 |
| SLVT share | <= 28% of instances | 5.2% after global placement | P6, 5eeb63d |
| outline | 1.2:1 at 54% starting utilization | 170.91 x 143.37 um (1.192), 53.9% after placement | P6, 5eeb63d |
| pins and floorplan | fab west/east, desc/pix/reg north, smp south | floorplan check passes (47 items) | P6, 5eeb63d |
| routing | signals M1 to M7, power M8/M9, clean | global route with no overflow; detailed routing stopped at 13,100 router violations after its second pass | P4, 82d2d2e |
| scan | full scan, chains <= 500 flops | 17 chains by placement (at most 494 flops, one clock each), all 7,622 flops chained; the scan shift simulation passed on the first pass's 16-chain netlists and has not run on 17 chains | P6, P4 |
| static IR drop | <= 3% per rail | not measured yet | none |
| bench, mutants | BENCH PASS, mutant bars | 12 runs pass; mutants pass; 5 survivors: 3 change no output, 2 are open (tag queue, list rebuild flag) | CI dry run, 5eeb63d |
| coverage | 90% lines and branches | pass (3 branches unreached) | signoff coverage on f4bd0c7 |
| DRC, LVS | clean | not run: no GDS yet | none |

Runs P1 to P3 are described in runs/README.rst. The sign-off command has
not been run on a routed database, so no figure above is a sign-off figure.
LANES is 4. The lane count moves the cell count by less than 1%, so no
value from 2 to 8 comes near 48,000, and the design supports only 2 and 4
(Myrtlet-SPR specification, section 1.1).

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

The project needs these tools on the machine: the `signoff` sign-off
command, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator, KLayout, Python 3 with pytest.
Only SIGNOFF PASS from `signoff run signoff/spr.toml` is sign-off.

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
