.. ============================================================================
.. design_review.rst : design-review findings of the spr block
.. ============================================================================

=====================================
Myrtlet-SPR design review
=====================================

1. Findings
===========

The plan of ``spr`` was checked against the customer's requirements. Each
finding is given with a case that fails without its fix, a severity, the fix
or the reason why there is none, and the test or run that covers it. Findings
R1 to R8 come from the first pass over the plan, S1 to S6 are the cases of a
second pass, and F1 and F2 were found while the block was designed. L1 to L9
come from a reading of the latency rules under load (specification,
section 7.6) by a reader who had no part in them. That reading used the
requirements, the plan and the specification, not the RTL or the
testbench.

A high severity marks wrong samples, a hang or a lost beat. A medium severity
marks a missed target or a limit on the configurations that the block
supports.

Bench runs are selected with ``+test=NAME`` on ``tb/spr_tb.sv``, and each run
compares every sample beat and tag with the reference model. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A copy-above in the first row of a CU reads its bank while the row
       above is still being written. Examples are a 16x8 CU at (0,24) under a
       16x8 CU at (0,16), and a 16x16 CU at (16,16) fetching row 15 while the
       CU at (0,16) commits row 31 to the same bank 3.
     - high
     - The staging buffer keeps two full rows of each component, with a row
       tag on each word. The fetch starts only after every commit of earlier
       CUs has been written, and commits have priority over fetches.
     - Bench run test=r1_split (tests/cases/r1_split, CTUs 1 and 2).
   * - R2
     - The bound of 6,400 / ``LANES`` cycles a CTU cannot be met above four
       lanes, because strings shorter than ``LANES`` run at less than
       ``LANES`` pixels a cycle.
     - medium
     - The bound is stated for strings of at least max(4, ``LANES``) pixels,
       and the design supports ``LANES`` 2 and 4 only (F1).
     - Bench run test=workload checks ctu_cycles x lanes against 6,400, and
       the sign-off goal ctu_lane_cycles in signoff/spr.limits.toml holds
       the same limit. No run at ``LANES`` 2 is defined yet.
   * - R3
     - The throughput allowance left out the CTU start, the pipeline fill,
       one gap a CU for the list switch and the waits for first-row fetches.
     - medium
     - The specification derives the cycles of the worst mix item by item.
       The unit measures the cycles of each CTU in CTU_CYCLES.
     - Bench run test=workload (``FIGURE ctu_cycles``).
   * - R4
     - A string that ends inside a word leaves that word unwritten until the
       next string arrives, so the latency exceeds 11 cycles when the input
       has gaps.
     - medium
     - A luma word is committed after every write, and a chroma word after
       its last write or at once while the chroma queue is empty, so a word
       is written as it stands and written again once it is complete.
     - Bench run test=latency (tests/cases/latency, each word checked in its
       macro 11 cycles after acceptance, one more for each further window of
       a run, descriptor gaps of 0 to 20 cycles).
   * - R5
     - A push and a pop in the same cycle collide on the single-port
       interleaved FIFO macros, so a stream cannot pass at one beat a cycle.
     - high
     - A two-entry flop head and a one-entry hold register.
     - tests/unit/spr_sram_fifo_tb.sv (bypass, push and pop at every
       occupancy up to full, pointer wrap) and bench run test=fifo (at least
       256 back-to-back beats after a full stall).
   * - R6
     - A synchronous reset does not reach a register whose clock gate is
       closed, so state from before the reset survives it.
     - high
     - The enable of every gate includes the reset of its domain, and valid
       bits are never placed behind a data gate.
     - Bench runs test=reset_domains, test=reset_minimum and
       test=reset_sweep read the reset values and run traffic after each
       reset. No check of the gate enables themselves exists yet.
   * - R7
     - A malformed CU layout hangs the unit or corrupts the next CTU.
     - high
     - A 64-bit block map of the open CTU, the error causes, a fill of the
       rest of a CU with the defined value, and a CTU start that closes an
       open CTU early.
     - Bench run test=errors (tests/cases/errors, causes cu, early and
       incomplete).
   * - R8
     - The reset state of the core and fabric does not reach ``reg_clk``, and
       the shadows show values from before a reset.
     - medium
     - Two-flop synchronizers carry ``rst_n`` and ``fab_rst_n`` to
       ``reg_clk``, the shadows read their reset values while the core is
       seen in reset, and the held data has no reset.
     - Bench runs test=reset_domains and test=reset_sweep, and
       tests/unit/spr_regs_tb.sv (core reset in each cycle of a transfer).
   * - S1
     - A CTU cut by the picture edge never closes. An 8K picture has 4,320
       rows, which is 67 x 64 + 32.
     - high
     - The CTU start carries the extent in blocks. Blocks outside it raise
       no error and drain as the defined value. A CTU end descriptor closes
       a CTU at once.
     - tests/cases/edge (bench run test=edge) and tests/cases/errors (bench
       run test=errors).
   * - S2
     - A first-row fetch overtakes the pending commit of the same word. The
       case is 8x8 CUs at (0,0) and (8,0), then a 16x8 CU at (0,8) whose
       first row copies from above.
     - high
     - Row tags on each word, a fetch only of words that the staging buffer
       does not hold and only after every commit is written, and commit
       priority.
     - Bench run test=r1_split (tests/cases/r1_split, CTU 3).
   * - S3
     - A CTU of four-pixel strings with 16 new colours in each 8x8 CU takes
       more than 1,600 cycles, because descriptors held one string each and
       the list was built serially.
     - medium
     - Three strings a descriptor, and a second list built while the
       current CU runs.
     - Bench run test=workload (``FIGURE ctu_cycles``).
   * - S4
     - A rejected unmatched run leaves its pixel beats behind, and every
       later pixel is shifted.
     - high
     - Every run takes exactly its count of pixel beats.
     - Bench run test=errors (tests/cases/errors).
   * - S5
     - Clearing a sticky cause loses a new error or brings back an old one.
     - medium
     - The sticky bits live on ``reg_clk``, the core sends each cause once
       as a set event, and a set wins over a clear in the same cycle.
     - tests/unit/spr_regs_tb.sv (set against clear in one cycle, clear
       followed by later transfers, core reset in each cycle of a transfer)
       and bench run test=registers.
   * - S6
     - A copy-above from a block that no CU has claimed returns samples of
       an older CTU.
     - medium
     - The block map is checked for the block above each first-row
       copy-above pixel. A missing reference sets the noref cause and writes
       the defined value.
     - Bench run test=errors (tests/cases/errors, CTU 9).
   * - F1
     - At ``LANES`` 8 one cycle needs two 32-bit word writes into one luma
       bank, which a single-port macro cannot take. A window also must not
       cross the 8-pixel minimum CU width, so ``LANES`` must divide 8.
     - medium
     - No fix. The memory map of the plan gives one single-port macro a
       luma bank, so the supported values are 2 and 4.
     - Not yet covered. The RTL has no parameter check on ``LANES``. Each
       bench run reads the ID register and fails at other lane counts.
   * - F2
     - A sample beat needs 80 bits (64 data and 16 tag), but the 128x64
       output FIFO macros hold 64.
     - medium
     - The tag is formed again at the FIFO output from the fixed beat order
       and a four-entry queue of CTU tags.
     - The tag comparison of every bench run.
   * - L1
     - The chroma commit rule of section 7.2 commits a word after every
       write while its queue is empty. On the first chroma row of a 16-wide
       CU at the full window rate it needs six writes where the bank port
       has five cycles, so the third window's Cr word lands two cycles after
       its deadline, one beyond the chroma allowance.
     - high
     - No fix in the 1.0 configuration, which carries the miss. Section 7.6
       names the port that meets the allowance (the waiting word due first).
     - Bench run test=latency, cases b2b_chroma and b2b_words (listed miss).
   * - L2
     - Two CTUs back to back: the next CTU start is taken only after the
       close, so its first window cannot follow the last window of the CTU
       before within the three cycles that the first rules allowed.
     - high
     - A row for the sample-buffer slot, due 11 cycles after the close.
     - Not exercised. Each latency case holds one CTU.
   * - L3
     - A CU of one-pixel strings followed by a header with 16 list
       descriptors. The rules let the 17 descriptors overlap all issue
       cycles of the CU before, but they are decoded behind its last
       descriptor, so the first window was about 16 cycles late by rule.
     - high
     - The descriptors overlap only the issue cycles of the last descriptor
       of the CU before.
     - Bench run test=latency (every CU start of the b2b cases).
   * - L4
     - The port search split a string's tail into an issue cycle of its
       own, which the text merges with the next string's head. Strings of
       five pixels gave 25 issue cycles over 64 positions instead of 16.
     - high
     - The search counts issue cycles as the text does, over every start
       pattern of four windows (65,536 rows).
     - tests/test_chroma_port.py.
   * - L5
     - It was not stated how an allowance enters the chain of deadlines. One
       reading leaves the windows after a late CU start unmeetable, another
       moves the 11-cycle bound of a lone CU.
     - medium
     - The CU-start allowance moves the deadline of the CU's first issue
       cycle and applies only behind an earlier CU. The chroma allowance is
       added to one issue cycle's chroma words and moves nothing else.
     - Bench run test=latency (tasks latency_schedule and
       check_issue_cycle).
   * - L6
     - The chroma allowance was granted where the neighbouring issue cycle
       writes the same word, for example every chroma row of an 8-wide CU,
       where three writes in three cycles meet both deadlines.
     - medium
     - The cycle is granted only where the neighbour writes another word of
       the same bank.
     - tests/test_chroma_port.py and bench run test=latency.
   * - L7
     - The CU-start terms (2 + 3, and w / 4 + 6 where the row above is not
       held) are looser than the plan's one gap cycle a CU and its fetch
       ahead of the lanes.
     - medium
     - Kept, because the design reads the list a cycle ahead, compares row
       tags in the sequencer and fetches a row in full at every lane count.
       Section 7.6 states the departure.
     - Bench run test=latency.
   * - L8
     - The output FIFO row gave no cycle count, and the wait is for a
       sample-buffer slot, about 100 cycles a CTU on bottom-row CTUs of an
       8K picture even with the sample stream ready.
     - medium
     - The row names the slot and the close, and states that the wait is
       unbounded under output back-pressure.
     - Not exercised. Each latency case holds one CTU.
   * - L9
     - A descriptor whose strings start at positions 0 and 2: section 7.1
       bounds the whole first window by 11 cycles, but the second string
       cannot start before the next cycle.
     - medium
     - Section 7.6 states that the 11 cycles bound the first issue cycle and
       that each further one is due a cycle later.
     - Bench run test=latency.
