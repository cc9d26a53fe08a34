.. ============================================================================
.. gatesim-lane-mask.rst : gate-level failure from a misread lane mask
.. ============================================================================

=====================================================
Run record: gate-level failure from a misread lane mask
=====================================================

1. Run
======

The sign-off logic checks (size, structure, crossings, equiv, rtl and
gatesim) were run on the synthesized netlist and the placed database of run
P7 (commit 2e2dd28), ahead of routing. The RTL bench passed every run.

2. Finding
==========

gatesim failed 11 of 12 runs on both netlists, from every start state. Only
the reset sweep passed. The first lines of the latency run were these:

.. code-block:: text

   BENCH FAIL [latency] t=435.749 ns cycle=393 descriptor 11: latency,
     u_luma_slot0_bank0.u_macro word 00000001 never written
   BENCH FAIL [latency] ... u_chroma_bank0.u_macro word 00000000 not written by
     cycle 393, accepted at cycle 382 (holds 8e1f0e4c, ... expected 004c0000 mask 0100)

equiv and rtl passed, so the netlist matched the RTL as the flow's reader
had read it. The RTL and the netlist were then simulated side by side in one
Verilator bench, with every register compared each cycle. The first
registers to part were u_lanes.luma_word and u_lanes.chroma_enable, while
every sequencer register still agreed. In the netlist, the cone of
luma_word held window_x0, window_width and window_row[0] but no bit of
window_column, and window_column[5:2] had been removed as unloaded.

The flow reads the RTL with Yosys's own Verilog reader. It read
``window_column & ~6'(LANES - 1)`` as ``window_column & 3``, the opposite
of the intended mask, while Verilator and slang read it as ``& 6'b111100``.
A yosys equiv_make proof between the slang and the read_verilog readings
of each module failed only in spr_lanes, on column_aligned, and the bench
with spr_lanes replaced by its read_verilog reading failed as the netlist
did. The other modules passed both tests (the proof was undecided for the
modules with clock gates or SRAMs, whose bench runs passed).

3. Fix
======

Commit 142f2da declares the mask as a 6-bit localparam assigned from
``LANES - 1``, with no size cast. The proof of spr_lanes then passes, and
the bench passes on its read_verilog reading.

4. Figures
==========

The following table gives the logic checks before and after the fix.

========== =========================== ===========================
Check      P7 netlists (2e2dd28)        P8 netlists (413b683)
========== =========================== ===========================
gatesim    2 of 24 runs pass            24 of 24 runs pass
equiv      pass                         pass
rtl        pass (139 points by random)  pass (11 points by random)
structure  32 unread inputs unlisted    pass with two [[allow]] entries
crossings  8 crossings unlisted         pass with four [[crossing]] entries
========== =========================== ===========================

The P8 column comes from the placed database of run P8, before routing.
Weakness: equiv and rtl passed on the faulty netlist, so they read this
construct as the flow's reader did and cannot catch a reader that differs
from the simulator. Only gatesim, which is not in CI, caught it.
