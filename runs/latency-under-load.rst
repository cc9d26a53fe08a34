.. ============================================================================
.. latency-under-load.rst : latency of back-to-back descriptors at four lanes
.. ============================================================================

==================================================
Run record: latency of back-to-back descriptors
==================================================

1. Runs
=======

The latency run of the testbench (``+test=latency +seed=4``) was extended
with four cases whose descriptors and pixels are sent with no gap, and it
now checks every issue cycle of the sequencer against the deadlines of
section 7.6 of the Myrtlet-SPR specification. The cases are written by
tests/gen_cases.py, one CTU each, at four lanes.

=========== ================================================================
Case        Content
=========== ================================================================
latency     the earlier case, one string a descriptor, with random gaps
b2b_strings multi-window equal-value and copy-above strings, one to three a
            descriptor, with first-row copies that fetch their row above
b2b_runs    unmatched runs of 1 to 12 pixels between strings, with the
            pixel stream running ahead so that the pixels are buffered
b2b_words   strings of 3 to 17 pixels that cross luma and chroma words in
            every phase
b2b_chroma  strings of 1 to 5 pixels, each in its own descriptor, on
            64-wide CU rows, so that consecutive descriptors write one
            chroma bank at the window rate
=========== ================================================================

The run was made on the 1.0 RTL with Verilator (the bench build of the
sign-off command, through ``signoff run signoff/spr.toml --only bench``, and
a local build of the same sources), and on the 1.0 RTL with eco/latency.patch
applied (``signoff run signoff/spr_eco.toml --only bench,coverage,mutants``).

2. Result on the 1.0 RTL
========================

The case with gaps passes. All four back-to-back cases miss. Each late issue
cycle is followed until its words land, and the bench reports the following.

=========== ============ ============= ======================================
Case        Issue cycles Cycles missed Worst
=========== ============ ============= ======================================
latency     2,533        0             met
b2b_strings 1,024        686           5 cycles late, issue cycle 578
b2b_runs    2,682        1             1 cycle late, issue cycle 4
b2b_words   1,036        176           5 cycles late, issue cycle 262
b2b_chroma  1,583        125           5 cycles late, issue cycle 441
=========== ============ ============= ======================================

A lost cycle stays lost for the issue cycles that queue behind it, so one
cause can make many issue cycles late. The first lines of b2b_chroma were
these (macro 8 is chroma bank 0):

.. code-block:: text

   latency miss: case b2b_chroma issue cycle 4 due at cycle 35307, macro 8
     word 09 1 cycles late (landed)
   latency miss: case b2b_chroma issue cycle 12 due at cycle 35315, macro 8
     word 0b 1 cycles late (landed)

Neither issue cycle has a neighbour that writes another word of its bank,
so neither has the chroma allowance.

3. Causes
=========

The misses were traced in the RTL with a copy of the bench that prints, for
every word, the cycle at which it first held its bytes.

* The sequencer joined the next string to the tail of a string only when the
  next string ran past the window (``b_used`` in spr_sequencer), and never
  joined the first pixel of an unmatched run. Such a window took an extra
  issue cycle (b2b_strings issue cycle 143, b2b_words 67 and 198, b2b_runs
  17 and 25).
* A CU's first string went from the item register into the next-string
  register and reached the current one a cycle later. Top-row CUs took one
  cycle more than their CU-start allowance (b2b_strings issue cycles 64 and
  128, b2b_words 196), and some CUs below others did too (b2b_strings 112).
* The chroma commit rule of section 7.2 queued Cb and Cr at every commit and
  kept a snapshot of the word, so each chroma write cost two bank writes,
  and a word deferred while the next window wrote it kept its older bytes
  waiting. The queue passed two entries and stopped the sequencer (b2b_runs
  issue cycle 4, whose Cr word landed one cycle late with no shared-bank
  neighbour), and in b2b_chroma chroma words landed two cycles late with
  their luma on time. This is the case of design review L1.

4. Result with the fix
======================

eco/latency.patch changes the three causes (specification, section 7.6).
Its first form added no register; the form kept for the layout ECO adds
one for timing (eco-latency.rst). On both forms every case passes, with no
chroma word needing its one-cycle allowance, and all twelve bench runs pass. The
workload run gives 1,276 cycles a CTU against 1,340 on the 1.0 RTL. The
sign-off command's bench and coverage checks passed on the patched RTL.

5. Gate-level result
====================

The gatesim check of the sign-off command ran the same latency run on the
synthesized 1.0 netlist and on the routed 1.0 netlist of run P11 (a rebuild
of b362ea0 from an empty work area), from three random starts and from all
ones. Every start of both netlists reported the figures of section 2 for
every case, and the other eleven runs passed on both netlists.

A whole ``signoff run signoff/spr.toml`` at 0fb26b2 on the work area of P11
ended as follows, with the four open checks on the pending list.

.. code-block:: text

   SIGNOFF OPEN spr (not signed off): 25 passed; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

6. Not run
==========

The latency cases at ``LANES`` 2, because their records are written for four
lanes. The patched RTL was synthesized with the flow's own synthesis (the
recipe of ``make eco-synth``), which gave 49,475 cells against 50,564 for
the 1.0 RTL, but that netlist was not timed, and no layout carries it yet.
