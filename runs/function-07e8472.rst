.. ============================================================================
.. function-07e8472.rst : bench, coverage and mutants
.. ============================================================================

=======================================
Run record: bench, coverage and mutants
=======================================

1. Runs
=======

The testbench was run by ``signoff run signoff/spr.toml --only
lock,design,bench,mutants`` in the CI dry run of commit 07e8472, and with
coverage in a run of the RTL of commit f4bd0c7 (the same RTL apart from the
chroma commit rule and the fetch case). The following table gives the results.

============ ======== ======================================================
Check        Verdict  Detail
============ ======== ======================================================
design       PASS     14 of 14 items
bench        PASS     11 runs, BENCH PASS each; ctu_cycles 1,340 at 4 lanes
coverage     PASS     3 of 3 items; three branches not reached (below)
mutants      PASS     2 of 2 items; 5 survivors
============ ======== ======================================================

2. Coverage misses
==================

The uncovered report lists these branches. Each is the hold arm of a
register behind a clock gate, which the gate's enable makes unreachable.

.. code-block:: text

   rtl/spr_ref_list.sv:134  spr_ref_list  else  if (next_write[i]) begin
   rtl/spr_ref_list.sv:159  spr_ref_list  else  if (switch_valid) begin
   rtl/spr_staging.sv:291   spr_staging   else  end else if (lane_write) begin

3. Mutation survivors
=====================

One earlier survivor, the fetch write of odd rows in the staging buffer, was
answered by a new CTU in case r1_split whose CU at row 8 must fetch its whole
row above. Five survivors remained in this run. Each was read against the RTL, and the
reasons are given in the following table. Two were answered by new bench
checks after this run. The other three change no output that any input can
reach, as the table explains, and have no test.

====== =================================================== =================================================
Number Mutant                                              Reason it survives
====== =================================================== =================================================
0      bit 1 of the CU size loaded at a CU boundary        the size is a multiple of 64, so bit 1 is
       stuck at 0                                          always 0: no input changes an output
19     the valid bit ignored in the staging probe          a word above a claimed block is always written
                                                           in the same CTU before a CU below starts, so a
                                                           stale tag never matches; no input reaches it
23     the sequencer's idle term stuck at 1                answered after this run: an unmatched run with
                                                           no CU open waits for its pixels with no CTU
                                                           active, and bench run test=registers now
                                                           reads STATUS then; a copy of the RTL with this
                                                           mutant planted by hand fails that run
90     the luma fetch request not held off in the          the pending mask is empty in that cycle, so no
       scan cycle                                          request follows; no input reaches it
109    the CTU tag queue of the output FIFO: push and pop  bench run test=tags was added after this run:
       in one cycle                                        it sweeps the hold of each CTU's last beat so
                                                           that one leaves in the cycle that the next
                                                           CTU's tag is pushed. From a start of zeros a
                                                           copy of the RTL with the mutant planted by hand
                                                           fails it, but the mutation check starts from
                                                           all ones, where the same run passes, and still
                                                           lists the mutant as a survivor. The cause was
                                                           not found.
====== =================================================== =================================================

4. Later run
============

The mutation check in the CI dry run of the commit that raised the scan
ports to 17 passed again, with survivors 0, 19 and 90 as above, the tag
queue survivor (now numbered 108), and a new draw, survivor 113: the chip
enable of u_chroma_bank1 stuck at 1. That mutant only adds reads that no
requester takes, because the read data goes only where a request was
registered, and the write enable stays low, so no output changes; the
check's own analysis did not decide it within its time.
