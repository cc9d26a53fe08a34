# Scan chains of spr

## 1. Chains

Every flop of spr is an SDFH scan flop after the floorplan (flow/scan_swap.tcl). The chains are stitched after global placement by flow/scan_stitch.tcl, which is sourced from the placement hook flow/place_post.tcl. Each flop is assigned to the port that feeds its clock tree, and a flop behind a clock gate belongs to the gate's root clock. The flops of one clock are ordered in a serpentine over horizontal bands about two flop pitches tall, and that order is cut into chains of equal length.

Each chain is driven from its scan_in port through a BUFx2 and drives its scan_out port through a BUFx2. The tie cell that the RTL places on scan_out is removed. A chain never ends on the first stage of a synchronizer (flops named `*_sync.stage1*`), because scan_out would otherwise read a metastable value. The chain list is written to `reports/asap7/spr/base/scan_chains.rpt` of the work area.

The ports are assigned to clocks as the following table shows. The flop counts are those of the current netlist.

| Ports             | Clock   | Flops | Chain length |
|-------------------|---------|-------|--------------|
| scan_in/out[0:13]  | clk     | 6,914 | 492 to 494   |
| scan_in/out[14:15] | fab_clk | 578   | 289          |
| scan_in/out[16]    | reg_clk | 130   | 130          |

The specification (section 2.2) allows at most 500 flops in a chain and one clock in each, so the 578 fab_clk flops take two chains, and the RTL declares 17 scan ports. The flop counts are those of the netlist that the first stitched run used.

## 2. Inversion

The SDFH cell has only a QN output, so every stage inverts. A bit applied at scan_in appears at scan_out after L rising edges of the chain's clock, where L is the chain length, and it is inverted when L is odd. Every chain of the current netlist has an even length, so no chain inverts at present.

## 3. Shift mode

In shift mode scan_en is 1, which also opens every clock gate through its test enable. The shift clocks run at 100 MHz (constraints/spr_shift.sdc). Each scan port is timed on its chain's clock in both modes, so the port lists in constraints/spr_shift.sdc and constraints/spr_func.sdc must follow the assignment in flow/scan_stitch.tcl.

The flow itself reads the functional constraints with scan_en left free (flow/post_cts.tcl), so that the QN to SI paths get hold repair at both corners.

## 4. Shift simulation

tests/scan/scan_sim.py shifts a random pattern of twice the longest chain length through every chain with Icarus Verilog and compares each scan_out with the bit applied L cycles earlier, inverted for an odd L. The netlist is the work area's 6_final.v when it exists, or else the newest database written as Verilog. The cell models are the kit's RVT models, renamed for the L and SL flavors, with the timing-check wires tied to their pins and a 20 ps clock-to-output delay on the flops. Note that the delay is needed because the models carry no timing, and a flop deep in the tree would otherwise see its neighbour's new value. The clock gates use a behavioural latch model, and the SRAMs are stubs with their outputs low.

The following commands run it.

| Command                        | Result                                            |
|--------------------------------|---------------------------------------------------|
| `make scan-sim`                | shifts the netlist of build/flow                  |
| `make scan-sim FLOW_WORK=DIR`  | shifts the netlist of another work area           |
| `make scan-sim SCAN_BREAK=1`   | reconnects one SI to its own QN first, must fail  |

A run passes only when all 17 chains report no wrong bit. A missing netlist, chain report or simulator output fails it.
