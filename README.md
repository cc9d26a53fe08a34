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

The block is **not signed off**. It has been taken through global placement;
clock trees, routing and GDS are the next work (signoff/pending lists every
open item).

## Targets and measured results

The following table gives each target against the latest measured figure,
with the run that made it (runs/README.rst holds the run table).

RESULTS_TABLE

## Building and testing

The test command is `bash .ci/run`. It checks the case vectors against the
reference model, runs the model's own tests and the unit testbenches, runs
`signoff run signoff/spr.toml --only lock,design,bench,mutants`, and takes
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
