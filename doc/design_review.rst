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
second pass, and F1 to F7 were found while the block was designed. L1 to L9
come from a reading of the latency rules under load (specification,
section 7.6) by a reader who had no part in them. That reading used the
requirements, the plan and the specification, not the RTL or the
testbench. M1 to M10 come from a reading of the specification as changed
for the latency fix, the lane counts 2, 4 and 8 and the SRAM guard band,
by a reader who had no part in the change and who had only the
specification and the change to it.

A high severity marks wrong samples, a hang or a lost beat. A medium severity
marks a missed target or a limit on the configurations that the block
supports. A low severity marks a statement of the specification that is
wrong or unclear and leaves the design as it is.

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
       the same limit. ``make bench-lanes`` runs the workload at ``LANES`` 2
       and, on a case of 8-pixel strings, at ``LANES`` 8.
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
     - At ``LANES`` 8 each luma bank has a commit queue of its own, whose
       entries carry the word, and the four banks commit in parallel
       (specification, section 1.1).
     - ``make bench-lanes``, workload and latency runs at ``LANES`` 8. Each
       bench run reads the ID register and fails at lane counts other than
       2, 4 and 8.
   * - F2
     - A sample beat needs 80 bits (64 data and 16 tag), but the 128x64
       output FIFO macros hold 64.
     - medium
     - The tag is formed again at the FIFO output from the fixed beat order
       and a four-entry queue of CTU tags.
     - The tag comparison of every bench run.
   * - F3
     - At ``LANES`` 8 a CTU of 1,024 four-pixel strings needs 1,024 string
       starts, one a cycle, against the bound of 800 cycles.
     - medium
     - No fix. The bound holds for strings of at least max(4, ``LANES``)
       pixels (R2), as section 6 of the specification states.
     - The bench's throughput check applies the bound only to such strings.
       ``make bench-lanes`` runs the workload at ``LANES`` 8 on case
       workload_long (8-pixel strings).
   * - F4
     - At ``LANES`` 8, 64 CUs of 8x8 that each bring 32 new list entries
       send 20 descriptor beats a CU, 1,281 cycles a CTU at one beat a
       cycle.
     - medium
     - No fix. Section 6 states that the bound at 8 lanes holds up to about
       16 new entries a CU on average.
     - Not exercised by a bench run.
   * - F5
     - At ``LANES`` 8 a CU start of 2 + 3 cycles (list switch, then the
       landing of the lane writes) gives about 828 cycles for 64 CUs of
       8x8.
     - medium
     - At 8 lanes the list switch and the landing overlap, max(2 + d, 3)
       cycles (specification, section 7.6).
     - Latency records at 8 lanes (latency_8.hex) in ``make bench-lanes``.
   * - F6
     - At ``LANES`` 8 an even-row window writes a Cb and a Cr word of one
       chroma bank, which a one-cycle allowance cannot cover. With a stop
       limit of two entries, a 64-wide even row whose first window holds two
       string starts issues its last window a cycle late.
     - medium
     - An issue cycle that writes another chroma word than the one before
       is due two cycles after it at 8 lanes, and the stop limit is four
       entries of the eight-entry queue.
     - tests/test_chroma_port.py at 8 lanes and ``make bench-lanes``.
   * - F7
     - Luma queues of address only, read from the staging buffer as they
       leave, write bytes of a later row at 8 lanes: a 64x8 CU at rows 24 to
       31, then an 8x8 CU at (0,32). Row 35 queues behind row 31's last
       words, and row 37 writes the same staging words two cycles later.
     - high
     - Each luma entry carries the word, copied when it is queued
       (specification, section 1.1).
     - Bench run test=latency, case b2b_banks, in ``make bench-lanes``.
   * - L1
     - The chroma commit rule of section 7.2 commits a word after every
       write while its queue is empty. On the first chroma row of a 16-wide
       CU at the full window rate it needs six writes where the bank port
       has five cycles, so the third window's Cr word lands two cycles after
       its deadline, one beyond the chroma allowance.
     - high
     - The chroma queue holds bank and address, reads the word from the
       staging buffer as it leaves and queues no word twice (specification,
       section 7.2). The 1.0 RTL carried the miss. The word is read when it
       leaves, which is correct while it leaves before another row of its
       parity writes it.
     - Bench run test=latency, cases b2b_chroma and b2b_words. ``make
       formal`` proves the order at 4 and 8 lanes by k-induction (depth
       12), and an assertion in the staging unit checks it in every bench
       run.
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
     - The CU-start terms (2 + 3, and a fetch term where the row above is
       not held) are looser than the plan's one gap cycle a CU and its fetch
       ahead of the lanes.
     - medium
     - Kept, because the design reads the list a cycle ahead and compares row
       tags in the sequencer. The fetch term is 2 cycles (2 + w' / 8 at 8
       lanes), and none where the fetch starts at the CU header, because the
       windows follow the fetch's reads. Section 7.6 states the departure.
     - Bench runs test=latency and test=fetch_idle.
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
   * - M1
     - At ``LANES`` 8 the drain, whose 768 read cycles a CTU wait while the
       writer commits to their chroma banks, may set the CTU period above
       the writer's 716 cycles on back-to-back CTUs.
     - medium
     - Fixed at 8 lanes. The period run of ``make bench-lanes`` sends the
       eight CTUs of the workload case back to back with the sample stream
       always ready (case workload_long at 8). Before the fix it measured
       853 cycles between consecutive CTUs at 8 lanes, and a count of the
       drain's requests gave 852 active cycles a CTU, 768 reads and 84 waits
       for a chroma bank that the writer's commits held, because the chroma
       banks were shared by both slots. At 8 lanes each slot now owns a pair
       of chroma macros, chroma row parity selecting the macro (specification,
       sections 7.3 and 7.4). The writer and the drain never meet on a
       chroma port, so the drain reads a CTU in 768 cycles and is ready 769
       cycles after a close. The period is now 2,293, 1,269 and 770 cycles
       at 2, 4 and 8 lanes against 3,200, 1,600 and 800, and at 8 lanes the
       writer's 770 cycles set it. The 8-lane latency records name the new
       chroma macros. The remapping sits under a condition on ``LANES``,
       and a Yosys equivalence proof of the RTL at 4 lanes against commit
       65ea7fa passed.
     - ``make bench-lanes``, period run (tests/lanes/spr_ctu_period.sv),
       which passes at 2, 4 and 8 lanes. It failed at every lane count with
       its bound lowered to 767 cycles (``BENCH_LANES_FAULT=period``). The
       latency run at 8 lanes fails on the records written for the shared
       chroma banks.
   * - M2
     - Section 6 counts no cycles for list descriptors while the stream
       keeps up, whereas the CU-start term of section 7.6 counts those
       beyond the last descriptor's issue cycles. Read as a throughput
       figure, 64 CUs of 8x8 with 16 new entries each take about 1,724
       cycles at 4 lanes.
     - high
     - Section 7.6 states the term as a bound of the latency check, not a
       throughput figure, because the sequencer's queue of four items lets
       the decoder take the next CU's lists while strings still wait.
     - Bench run test=workload: 1,276 cycles a CTU at 4 lanes with 16 new
       entries a CU. Lists of 32 entries a CU are not exercised.
   * - M3
     - The rule that a waiting word is not queued again did not say whether
       an entry leaving in the same cycle counts. Read the other way, the
       first chroma row of a 16-wide CU at the full rate writes a Cr word a
       cycle late and stops the sequencer.
     - high
     - Section 7.2 states that the leaving entry counts. The staging unit
       compares the word with the two newest entries at the start of the
       cycle.
     - Bench run test=latency, case b2b_chroma, at 2, 4 and 8 lanes.
   * - M4
     - The 8-lane luma allowance of w / 8 - 1 cycles is too small after a
       wider CU. After a 64x8 CU, an 8x8 CU at (0,32) writes row 35 two
       cycles after its deadline, because bank 3 still commits row 31.
     - medium
     - The fourth row of a CU takes up to w / 8 - 1 + max(0, w' / 8 - 3w / 8
       - s) cycles, where w' is the width of the CU before and s its
       CU-start allowance (specification, section 7.6). The latency records
       carry the allowance of each issue cycle, found from the order of each
       luma bank.
     - Bench run test=latency, case b2b_banks (2 cycles on row 35 at 8
       lanes), in ``make bench-lanes``; tests/test_model.py.
   * - M5
     - A luma entry named no sample-buffer slot, so at 8 lanes words of row
       63 still queued when a CTU closes would go to the next CTU's slot.
     - medium
     - Each luma entry carries the slot, and at 8 lanes a CTU closes only
       once every luma queue is empty (sections 1.1 and 7.4).
     - Every sample beat of the workload and latency runs at 8 lanes in
       ``make bench-lanes`` is compared with the model.
   * - M6
     - The depth bound of the luma queues, 8 - 2w' / 8 words after a CU of
       width w', is negative for w' of 64.
     - low
     - The bound is max(w' / 8, 8 - 2w' / 8), and eight entries still
       suffice.
     - An assertion in the staging unit fails any bench run in which a
       luma queue overflows.
   * - M7
     - The sequencer's stops left out the wait for a sample-buffer slot and
       a clear enable.
     - low
     - Section 1.1 lists both.
     - Bench runs test=workload and test=registers.
   * - M8
     - Section 1.2 named a synthesis at 8 lanes that its table did not
       hold.
     - low
     - The table gives cells and synthesis slack at 2, 4 and 8 lanes
       (``make sizing``).
     - ``make sizing``.
   * - M9
     - Section 7.7 did not say how the hold slack of release 1.1 at FF was
       read, nor that the guard of hold at FF is checked after routing.
     - low
     - The slack is read from the project SDC without the flow's added
       uncertainty, and ``make sram-guard`` checks all five guards.
     - ``make sram-guard``, which fails on release 1.1's database.
   * - M10
     - Three ``reg_clk`` edges were given as 33.3 core cycles; they are 30
       ns, or 27 core cycles.
     - low
     - Corrected in section 2.1. The reset length of 40 cycles stands.
     - Bench runs test=reset_minimum and test=reset_sweep.
