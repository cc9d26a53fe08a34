.. ============================================================================
.. spec.rst : specification of the string and palette reconstruction unit
.. ============================================================================

=====================================================
Myrtlet-SPR string and palette reconstruction unit
=====================================================

1. Overview
===========

The string and palette reconstruction unit (``spr``) rebuilds the samples of
AVS3 screen-content coding units that use string prediction. It takes string
descriptors and unmatched pixels from the entropy decoder, writes the 4:2:0
samples of one 64x64 CTU into a banked sample buffer, and sends each finished
CTU to the loop filter as 64-bit sample beats with a 16-bit position tag. A
289-bit memory-fabric bus crosses the block on its own clock and is not read
by the unit.

The block is one flat ASAP7 layout with 16 SRAM macros, closed at 900 MHz at
the SS corner (0.63 V, 100 C) on the approved cell list. The customer's
requirements are the source of every target in this document.

1.1 Sizing parameter
--------------------

``LANES`` sets the number of scan positions that the pixel lanes cover in one
cycle. A lane window never crosses a row of a coding unit, and the narrowest
coding unit is 8 pixels wide, so ``LANES`` must divide 8. The supported
values are 2, 4 and 8. The default and signed-off value is 4.

A window lies in one row, so all its luma samples go to one luma bank. At 2
and 4 lanes a window writes at most one luma word, and the bank takes it in
the cycle after the write. A window of 8 pixels writes two luma words of one
bank, which a single-port 32-bit macro cannot take in one cycle, so at 8
lanes each luma bank has a commit queue of its own. The queues follow these
rules:

* A luma bank takes one commit a cycle, from the head of its queue. The four
  banks commit in parallel, and a fetch (section 7.2) and the close of a
  CTU wait until every queue is empty, so a commit never waits for its
  bank.
* An entry holds the sample-buffer slot, the address and the word itself,
  41 bits, copied from the staging buffer when it is queued. When the queue
  is empty the first word goes straight to its bank.
* Each queue holds eight words, and the luma queues never stop the
  sequencer.

The depth follows from the banking. A window split into k issue cycles
writes at most k + 1 words, so a row of width w leaves at most w / 8 words
waiting when it ends, which is 8 for a 64-wide row. The next row of that
bank comes four rows later. Inside a CU the three rows between take at least
3w / 8 cycles and empty the queue. Where a CU of width w' starts among
them, those rows take at least 3w' / 8 cycles and its own row of the bank
adds at most w' / 8 words, so at most max(w' / 8, 8 - 2w' / 8) words wait. Eight entries
are therefore never exceeded at any issue rate.

An entry carries its word because the address alone is not safe at 8
lanes. A row of the same parity writes the same staging word two rows
later. In an 8x8 CU that starts at row 32 below a 64x8 CU, row 35 queues
its two words behind the last word of row 31, and row 37 writes the same
staging words two cycles later, so a word read from the staging buffer as it
leaves would carry bytes of row 37. The entries cost about 1,300 flops
(4 banks of 8 entries of 41 bits).

At 8 lanes the chroma macros are also divided between the two
sample-buffer slots (section 7.3). The drain then never waits for the
writer, which keeps the CTU period at the sample stream within the bound
(section 7.4).

Besides waiting for descriptors and pixels, the sequencer stops issuing
windows for the chroma commit queue (section 7.2), at a CU start, at the
start of a fetch of a row above, at a CTU start until a sample-buffer slot is
free, and while the CTRL enable is clear (section 8).

1.2 Cell count and sizing
-------------------------

The customer plans about 48,000 placed instances. The following table gives
the standard cells and the setup slack at SS, without wires, of the flow's
synthesis at 2, 4 and 8 lanes (``make sizing`` on the RTL of commit
61cd373). Most of the logic is the staging buffer, the two
reference lists and the pass-through, whose size does not depend on
``LANES``, so 2 and 4 lanes differ by less than 1%. Eight lanes add the
four luma commit queues with their 1,312 entry flops, the second luma word
of each window and the wider lane outputs, about 9,200 cells or 19%.
``LANES`` is set to 4, the planned value, which also carries the throughput
bound at the customer's own string length. Nothing is padded or cut to
reach the planned count.

========= =============== ==============
``LANES`` Standard cells  Slack at SS
========= =============== ==============
2         48,898          +136.2 ps
4         49,132          +132.6 ps
8         58,307          +134.9 ps
========= =============== ==============

Each count excludes the 16 SRAM macros. The scan flops replace the plain
flops one for one after synthesis, so the count holds for the scan netlist
too. The placed count, with the buffers that placement adds, is recorded with
each run in the project's run table.

2. Clocks, resets and modes
===========================

The three clocks are mutually asynchronous. Their targets are given in the
following table.

=========== ================ =========== ================= ====================================
Clock       Func period      Shift       Setup / hold unc. Contents
=========== ================ =========== ================= ====================================
``clk``     1.111 ns         10 ns       33 / 8 ps         every unit except the two below
``fab_clk`` 1.000 ns         10 ns       30 / 8 ps         the two pass-through stages
``reg_clk`` 10 ns            10 ns       300 / 8 ps        register file, its side of crossings
=========== ================ =========== ================= ====================================

Every reset is active low, asserted and released synchronously to its own
clock by the SoC reset controller, and every register that has a reset uses
it synchronously. The ASAP7 scan flops have no asynchronous reset, which suits
this choice.

2.1 Reset of one domain
-----------------------

A reset of one domain clears only that domain. While a domain is in reset its
ports accept nothing, and the other domains keep working. The outputs held
during each reset are listed in the following table.

============= ============================================= ================================
Reset         Outputs held low                              Minimum length
============= ============================================= ================================
``rst_n``     ``desc_ready``, ``pix_ready``, ``smp_valid``  40 ``clk`` cycles
``fab_rst_n`` ``fab_out_valid``                             40 ``fab_clk`` cycles
``reg_rst_n`` ``reg_ack``                                   4 ``reg_clk`` cycles
============= ============================================= ================================

The lengths are derived as follows. ``rst_n`` must clear the longest core
pipeline (12 cycles) and must be seen by the register domain, whose
synchronizer needs the level for at least three ``reg_clk`` edges, which is
30 ns or 27 core cycles. It is rounded up to 40. The same register-domain view sets
the fabric length, because the pass-through itself needs only 2 cycles.
``reg_rst_n`` must clear the register file and its two-flop synchronizers,
which needs 3 edges, rounded up to 4.

A core reset during a status transfer to ``reg_clk`` leaves the held-data
register as it is (it has no reset), so the register domain never samples
changing data. The register domain shows its reset values for core status
while it sees the core in reset (section 8).

2.2 Modes
---------

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode every clock runs at
100 MHz, ``scan_en`` is 1 and every clock gate is forced open through its test
enable. Chains hold at most 500 flops and one clock each.

3. Streams and formats
======================

A beat moves on a rising edge of ``clk`` where valid and ready are both high.

3.1 Descriptor format
---------------------

A descriptor is 64 bits. Bits 63:60 give its kind, as the following table
shows. Bits that a kind does not name are reserved and ignored.

====== ============ ===========================================================
Kind   Name         Fields
====== ============ ===========================================================
1      CTU start    59:55 CTU tag, 54:52 extent width in blocks - 1,
                    51:49 extent height in blocks - 1
2      CU header    59:57 x in blocks, 56:54 y in blocks, 53:51 width in blocks
                    - 1, 50:48 height in blocks - 1, 47:16 reuse flags (bit i
                    for entry i), 15:10 count of new entries (0 to 63)
3      List entries 47:24 first entry, 23:0 second entry, each {Y, Cb, Cr}
4      Strings      59:58 string count (1 to 3), then strings at 57:40, 39:22
                    and 21:4, in order
5      Unmatched    59:48 pixel count - 1 (1 to 4,096 pixels)
6      CTU end      none
other  (bad kind)   none
====== ============ ===========================================================

A block is 8x8 luma samples. A string field of a Strings descriptor holds,
from its top bit, the type (1 bit, 0 equal-value, 1 copy-above), the length
minus one (12 bits) and the list index (5 bits, ignored for copy-above).
Packing three strings in a descriptor keeps the descriptor stream below the
throughput bound (section 6).

3.2 Pixel format
----------------

An unmatched pixel arrives as one beat of ``pix_data``: bits 23:16 are Y,
15:8 Cb and 7:0 Cr. Bits 31:24 are reserved and ignored.

3.3 Sample beat and tag
-----------------------

A sample beat holds 8 consecutive samples of one row of one component. Byte i
(bits 8i+7:8i) is the sample at x = 8 x beat + i. The tag fields are given in
the following table.

======= ==========================================================
Bits    Field
======= ==========================================================
15:11   CTU tag from the CTU start descriptor
10:9    component (0 Y, 1 Cb, 2 Cr)
8:3     row in the CTU (0 to 63 for Y, 0 to 31 for chroma)
2:0     beat in the row (0 to 7 for Y, 0 to 3 for chroma)
======= ==========================================================

Every CTU gives exactly 768 beats (6,144 samples) in a fixed order. Luma
comes first, in row pairs (0,1), (2,3) up to (62,63). Within a pair the beats
alternate between the two rows, beat 0 of the upper row, beat 0 of the lower
row, beat 1 of the upper row and so on. Chroma follows, in chroma row pairs
(0,1) up to (30,31), and for each pair the four Cb beats of both rows in the
same alternating order, then the four Cr beats.

4. Decoding rules
=================

4.1 CTU and extent
------------------

A CTU start opens a CTU and gives its extent, the part of the 64x64 CTU that
lies inside the picture, in blocks. A CTU cut by the bottom edge of an 8K
picture (4,320 rows, 67 x 64 + 32) has an extent 4 blocks high. Blocks
outside the extent are never written and raise no error.

The unit keeps a 64-bit block map of the open CTU. A CU header claims its
blocks. The CTU closes when every block inside the extent is claimed and the
last CU is complete, or at a CTU end descriptor, or at the next CTU start.
Its slot then passes to the drain. When the drain reads a word of a block that
no CU claimed, inside or outside the extent, it sends the defined value in
place of the word. The defined value is 0x80 for every component.

4.2 Coding units and scan order
-------------------------------

A CU header gives the position and size of a CU in blocks. Widths and heights
are 8 to 64 in steps of 8. Pixels are visited in horizontal traverse order
inside the CU. Scan position p gives row r = p / w and column c = p mod w,
and x = x0 + c in even rows and x = x0 + w - 1 - c in odd rows. A CU is
complete when all w x h positions are written.

A pixel at even x and even y also carries the chroma pair of its 2x2 block.
An equal-value string takes the chroma pair from its list entry, an unmatched
pixel from its pixel beat, and a copy-above string from the chroma row above
(chroma row y / 2 - 1).

4.3 Strings
-----------

An equal-value string writes the list entry at its index to each of its
positions. A copy-above string copies the sample at (x, y - 1) to (x, y). An
unmatched run of n pixels takes n beats of the pixel stream, one for each
position, and waits for them however late they arrive. Strings follow each
other in scan order from position 0 of the CU.

4.4 Reference list
------------------

The list holds up to 32 entries of 8-bit Y, Cb and Cr in flops. A CU header
rebuilds it from the list of the previous CU: the entries whose reuse flags
are set, in index order, followed by the new entries in arrival order. The new
entries arrive in ceil(count / 2) list descriptors that follow the header,
two a descriptor, and the second entry of the last descriptor is ignored when
the count is odd. Any other descriptor that arrives while list descriptors
are still due ends the list: the entries not given hold the defined value
(list cause), the descriptor is then decoded as usual, and later list
descriptors are extra. The list persists across CUs and CTUs, and is empty
after ``rst_n``.

4.5 Copy-above reference
------------------------

Inside a CU, each row copies the row above it, which the same CU has written.
The first row of a CU copies row y0 - 1 of an earlier CU. That reference is
missing when the CU lies in the top row of the CTU (y0 = 0) or when the block
above the pixel is not claimed. Chroma copies of the first row use the same
block above.

5. Errors
=========

A malformed descriptor never stalls the streams or the output. Each error
sets its sticky cause (section 8) and has the outcome given in the following
table.

===== ============== ============================================== ===========================================
Bit   Cause          Raised by                                      Outcome
===== ============== ============================================== ===========================================
0     kind           undefined kind, Strings with count 0, a CTU    descriptor dropped
                     end that ends no CTU
1     overrun        a string or run that passes the end of its CU, the part inside the CU is written, the rest
                     or that arrives with no CU open                 is dropped; a run still takes all its pixels
2     index          equal-value index at or beyond the list size   the string writes the defined value
3     list           list over 32 entries, reuse flag at or beyond  list cut to 32 entries; the flag is ignored;
                     the old size, missing or extra list            a missing entry holds the defined value; an
                     descriptor                                     extra descriptor is dropped
4     noref          copy-above pixel with a missing reference      that pixel writes the defined value
5     cu             CU with any block outside the extent, over     CU rejected: it claims nothing, its strings
                     claimed blocks, or with no CTU open            are dropped and its runs take their pixels,
                                                                    without overrun or early
6     early          CU header, CTU start or CTU end before the     rest of the CU written with the defined
                     current CU is complete                         value, then the descriptor is taken
7     incomplete     CTU closed by CTU start or CTU end with        unclaimed blocks drain as the defined value
                     unclaimed blocks inside the extent
===== ============== ============================================== ===========================================

Every unmatched run takes exactly its count of pixel beats, including a run
that overruns its CU, a run with no CU open and a run of a rejected CU. The
pixels that are not written are discarded. This keeps the pixel stream
aligned with the descriptor stream after any error.

A rejected CU still rebuilds the list, so that the list stays in step with
the encoder. A list descriptor with no header before it is an extra
descriptor. A missing list descriptor is raised by the descriptor that finds
the list short, and counts once with any list cause of that descriptor. The
error count (section 8) adds one for each distinct cause that a descriptor
raises. Each string of a Strings descriptor and each unmatched run counts as
a descriptor of its own for the causes overrun, index and noref, so a string
whose pixels miss their reference several times counts once. A CTU end after
a CTU that closed on its last CU, with no CTU start or other CTU end between,
is that CTU's end and raises nothing, whatever other descriptors lie between.
Any other CTU end with no CTU open raises the kind cause.

6. Throughput
=============

The sequencer takes one descriptor a cycle and starts at most one string a
cycle. The lanes cover the positions of one aligned window a cycle, the next
``LANES`` positions of the scan that end on a multiple of ``LANES``. A window
can hold the tail of one string and the head of the next. Strings of
``LANES`` pixels or more then run at ``LANES`` pixels a cycle, one-pixel
strings at one a cycle, and unmatched pixels at one a cycle.

The customer's bound is ctu_cycles x ``LANES`` <= 6,400, which is 3,200,
1,600 and 800 cycles a CTU at 2, 4 and 8 lanes, for strings of four pixels
or more. One string starts a cycle, so a CTU of 1,024 four-pixel strings
takes at least 1,024 cycles, and at 8 lanes the bound can hold only for
strings of at least 8 pixels. The bound is therefore stated for strings of
at least max(4, ``LANES``) pixels, which at 2 and 4 lanes is the customer's
own condition. The bound is stated for CUs in coding-tree order. In another
order a CU whose row above is not held waits for its fetch (section 7.2), and
a CTU can take longer. The cycles of a CTU of 64 CUs of 8x8 with such strings
are derived in the following table.

============================================== ========== ========== ==========
Item                                           2 lanes    4 lanes    8 lanes
============================================== ========== ========== ==========
windows, 4,096 positions / ``LANES``           2,048      1,024      512
CU start, list switch and first string load,   128        128        128
2 a CU
CU start, lane writes landing below another    168        168        56
CU, 3 for 56 CUs (1 beyond the list switch
at 8 lanes)
CTU start, pipeline fill and close             about 20   about 20   about 20
total                                          about      about      about 716
                                               2,364      1,340
bound                                          3,200      1,600      800
============================================== ========== ========== ==========

At 8 lanes the list switch and the landing of the lane writes overlap, so
that a CU below another waits 3 cycles and not 5. Added one after the other
they would give about 828 cycles, above the bound.

At 8 lanes a window of an even row writes a whole chroma word, whose Cb and
Cr take two writes of one chroma bank, so a run of such windows is paced at
two cycles a window (section 7.6). An even row of width w then takes
w / 4 - 1 cycles, and a 64x64 CU takes 32 x (15 + 8) = 736 cycles, about
756 with the CTU start, more than 64 CUs of 8x8 but within the bound. In a
CU 8 wide no two windows of a row write chroma, so the pacing costs nothing
there.

A CU whose row above is not held in the staging buffer also waits for the
commits in flight and the start of its fetch, 2 cycles more than a CU whose
row above is held, and at 8 lanes also for the w' / 8 words that the last row
of the CU before, of width w', can leave in its luma queue. A CU whose header
finds the sequencer empty starts its fetch at the header and does not wait.
In z-order the row above is almost always held, because only a later CU at
the same columns and row parity overwrites it.

Headers and list descriptors are decoded into a second list while the
current CU's windows run, so they add no cycles while the descriptor stream
keeps up. The stream needs one header, ceil(new entries / 2) list
descriptors and ceil(strings / 3) string descriptors a CU. For an 8x8 CU of
strings of max(4, ``LANES``) pixels the beats and cycles are given in the
following table.

============================================== ========== ========== ==========
Item                                           2 lanes    4 lanes    8 lanes
============================================== ========== ========== ==========
strings and string descriptors                 16, 6      16, 6      8, 3
windows and CU start                           37         21         11
beats with 16 new entries                      15         15         12
beats with 32 new entries                      23         23         20
CTU of 64 such CUs with 32 new entries         about      1,473      1,281
                                               2,364
============================================== ========== ========== ==========

At 2 and 4 lanes every list fits within the bound. At 8 lanes the bound
leaves 84 cycles a CTU for the beats that a CU sends beyond its 11 cycles,
about 16 new entries a CU on average over 64 CUs. A CTU whose 64 CUs each
bring 32 new entries takes 64 x 20 + 1 = 1,281 cycles, and the bound is not
met, because the descriptor stream carries one beat a cycle.

The bench's workload run prints ``FIGURE ctu_cycles N``, the largest number of
cycles between the sequencer's issue stage taking a CTU start and its last
sample write, or the taking of the CTU end or CTU start that closes it where
that is later, over CTUs sent back
to back with the sample stream always ready, and ``FIGURE lanes N``. The
issue stage takes the CTU start when the previous CTU has closed, so the time
that the descriptor waits behind the previous CTU is not counted. The
register CTU_CYCLES holds this figure. The period of back-to-back CTUs at
the sample stream, which also depends on the drain, is derived in section
7.4.

7. Pipeline and memories
========================

7.1 Pipeline and latency
------------------------

The latency from a descriptor's acceptance to the write of its first
window's samples into the sample buffer is at most 11 cycles without
contention, at every lane count. Each further window of the same descriptor
is written one cycle after the one before, and a window of an unmatched run
also waits for its pixel beat, so a run of n pixels that are already
buffered ends n - 1 cycles later. The budget of the first window is given in
the following table.

=========================================== =======
Stage                                       Cycles
=========================================== =======
input register                              1
descriptor FIFO bypass                      1
descriptor decode                           1
string register                             1
string issue                                1
window decode                               1
lanes and staging write                     1
commit decision                             1
SRAM input register                         1
SRAM write (Cr, and at 8 lanes a window's   1 (2)
second luma word, one later)
total                                       10 (11)
=========================================== =======

A word that a string leaves incomplete is written as it stands (section 7.2)
and written again once complete. Every write stays a whole word, and the
drain reads only a closed CTU, so the interim bytes are never sent.

7.2 Staging buffer
------------------

The staging buffer holds two full-width rows of each component in flops,
selected by row parity: 16 luma words and 8 words each of Cb and Cr a row.
Each word carries a tag, a valid bit and the row that last wrote it, and all
valid bits clear at a CTU start. The lanes merge their bytes into the word of
the current row, and a copy-above takes its bytes from the word of the other
parity in the same column. Inside a CU that word was written by the row
before, possibly in the previous cycle, which is the one loop of the design
that cannot be pipelined.

For the first row of a CU below the top of the CTU, the words of row y0 - 1
under the CU must be in the staging buffer. A CU header that finds the issue
stage empty and every commit written starts their fetch at once. For any
other CU the sequencer compares the tags of those words with that row when
the CU reaches the issue stage. When every word is held, the CU starts as
soon as the lane writes in flight have landed. Otherwise the CU waits until
every commit of the earlier CUs has been written, and then starts the fetch.
A fetch therefore never reads a word whose commit is pending. Words above an
unclaimed block are not fetched, because their pixels take the defined
value.

A fetch reads every word above the claimed blocks under the CU, held or not,
in ascending order from the cycle after it starts. It reads one luma word a
cycle, and the Cb and Cr words of a chroma word in two cycles. A word read in
cycle t is in the staging buffer from cycle t + 3, in time for a window issued
in cycle t + 1.
The windows of the first row follow the fetch. The first is issued at least
three cycles after the fetch starts, which the first string of a CU whose
fetch started at its header cannot precede. Windows then go one a cycle,
which the reads keep up with at 2 and 4 lanes. At 8 lanes a window needs two
luma words and a chroma word, so the windows of the first row are issued at
least two cycles apart, the pacing that the chroma port sets for an even row
(section 7.6). The first row commits to other banks than the fetch reads, and
the fetch ends before the third row writes chroma words of the parity it
fetches.

A luma word is committed after every write to it. At 2 and 4 lanes the
commit goes straight to its bank in the cycle after the write, and at 8
lanes it passes the queue of its bank (section 1.1). A string that ends
inside a word is therefore written as it stands, and written again as later
strings fill the word.

The Cb and Cr words of all four chroma banks pass one commit queue of eight
entries, which writes one word a cycle because commits go first at every
bank. The queue follows these rules:

* In the cycle after a lane write to a chroma word, its Cb and Cr words are
  queued as bank, address and component. A word and component that waits
  at the start of the cycle, the entry that leaves in that cycle included,
  is not queued again, so the queue never holds two entries of one word and
  component. The leaving entry reads the staging word after the lane write,
  so it carries the new bytes.
* An entry reads its word from the staging buffer in the cycle in which it
  leaves, so it carries every byte written until then.
* When the queue is empty, the Cb word goes straight to its bank and only
  the Cr word is queued.
* The sequencer stops issuing windows while more entries wait than the stop
  limit, which is two at 2 and 4 lanes and four at 8 lanes.

The entries of an issue cycle reach the queue three cycles after its issue
(window decode, lanes and staging write, commit decision), so when the
sequencer stops, up to three issue cycles are still in flight. Each queues
at most two entries while one leaves a cycle, so at most the stop limit plus
four entries wait, six at 2 and 4 lanes and eight at 8 lanes, and the queue
never overflows.

The stop limit is higher at 8 lanes because each window of an even row
queues a whole word, two entries, and the deadlines pace such windows at
two cycles (section 7.6). When the sequencer has run ahead of that pacing,
a window falls due while up to four entries still wait, because the
entries of each window reach the queue three cycles after its issue and the
sequencer sees the count of the cycle before. The sequencer must still be
free to issue the window then. With a limit of two, a 64-wide even row whose
first window holds two string starts issues its last window a cycle after
its deadline.

Because an entry reads its word as it leaves, the rule relies on one order:
a queued chroma word leaves before another chroma row of the same parity
writes it. Stated as a property, whenever an entry of chroma row cy and
column word j leaves, the staging word of parity cy mod 2 and column j was
last written by chroma row cy of the entry's own CTU. A staging word takes
a write at the end of its cycle, so an entry that leaves in the cycle of a
later row's write still reads the earlier row. Rows y and y + 4 of a CU of
width w are the nearest rows of the same chroma parity, and they run in the
same direction. Between the last window of row y that writes a chroma word
and the first window of row y + 4 that writes it lie (4w - 8) / ``LANES``
windows of at least one cycle each. A CU below another, and the first CU of
the next CTU, are further away, by the rows that follow row y and the CU
start. The distances in a CU 8 wide, the nearest case, are compared with
the wait of an entry in the following table.

============================================ ========== ========== ==========
Item                                         2 lanes    4 lanes    8 lanes
============================================ ========== ========== ==========
windows between the two rows                 12         6          3
later write, cycles after the first          13         7          4
latest leave by the entries that can wait,   7          7          9
cycles after the first
============================================ ========== ========== ==========

At 2 lanes the order holds with 6 cycles to spare, and at 4 lanes the entry
leaves at the latest in the cycle of the later write, which is enough. At 8
lanes the count of entries is not enough, and the order rests on the rows.
An even row of width w queues at most one entry a window more than leave,
because a window writes one chroma word and takes at least a cycle, and the
odd row after it, in the same CU, takes at least w / 8 cycles and writes no
chroma. An even row therefore starts with at most one entry of earlier rows
waiting, which leaves in the cycle in which the row queues its first word.
The entries of its window j then leave at most j + 3 cycles after their
write, while the next row of the same parity writes the word 4w / 8 cycles
after it at the earliest. In a CU 8 wide that is 3 cycles against 4.

7.3 Sample buffer
-----------------

The sample buffer holds two CTU slots in twelve fakeram7_256x32 macros, one
being written and one draining. Every write is a whole 32-bit word, because
the macros have no write mask. The mapping is given in the following table.

=================== ============== ================ ===================================
Samples             Macros         Macro of row     Word address
=================== ============== ================ ===================================
Y, slot 0           4, one a bank  y mod 4          {y / 4 (4 bits), x / 4 (4 bits)}
Y, slot 1           4, one a bank  y mod 4          as above
Cb and Cr at 2      4, one a bank  cy mod 4         {slot, cy / 4 (3 bits), component,
and 4 lanes                                         x / 4 (3 bits)}
Cb and Cr at 8      2 a slot       2 x slot +       {cy / 2 (4 bits), component,
lanes                              cy mod 2         x / 4 (3 bits)}
=================== ============== ================ ===================================

Here cy is the chroma row and x the sample column of that component. The row
above a row is always in another macro. At 2 and 4 lanes the chroma macros
are shared between the slot being written and the slot draining. At 8 lanes
each slot owns one pair of chroma macros, which holds exactly its 512 chroma
words. The staging buffer, the chroma commit queue and the drain name a
chroma word by bank (cy mod 4) and the address of the 2- and 4-lane row at
every lane count, and at 8 lanes the sample buffer moves the slot bit and
bit 0 of the bank into the macro number at its inputs. Each macro's port is
arbitrated every cycle: commits first, fetches second, the drain third.

7.4 Drain
---------

The drain reads two rows in two banks each cycle, one word of each, and forms
two beats every two cycles. It stops while its six-entry beat buffer cannot
take two more beats. A luma bank of the draining slot has no other user,
because at 8 lanes a CTU closes only once every luma queue is empty. At 2
and 4 lanes a chroma bank is also taken by the writer for its commits and
fetches of the next CTU, and the drain waits while either of its two banks
is taken. The drain then needs 768 read cycles a CTU, plus the cycles that
the writer takes from the chroma banks. At 8 lanes the writer's commits and
fetches go to the chroma pair of its own slot (section 7.3), so the drain
never waits.

Back-to-back CTUs leave the sample stream one close apart, because the
drain reads one word pair a cycle, which gives one beat a cycle, and the
output FIFO passes one beat a cycle. A CTU closes at the later of two
events: the end of the writer's CTU, which starts in the cycle after the
previous close, and the drain's ready, which is asserted in the cycle after
its last read of the previous CTU. The drain's first read follows a close
by one cycle, so its part of the period is 768 + 1 = 769 cycles when it
never waits. At 8 lanes the period is therefore the larger of 769 cycles
and the writer's CTU, whose cycles section 6 derives, and it stays within
800 cycles wherever the writer does. The following table gives both parts
and the period on the bench's period run, which sends the CTUs of the
workload case back to back (case workload_long at 8 lanes) with the sample
stream always ready.

============================================ ========== ========== ==========
Item                                         2 lanes    4 lanes    8 lanes
============================================ ========== ========== ==========
drain, from a close to its ready             794        913        769
writer, from a close to its next CTU's end   2,293      1,269      770
period at the sample stream                  2,293      1,269      770
bound, 6,400 / ``LANES``                     3,200      1,600      800
============================================ ========== ========== ==========

At 2 and 4 lanes the drain waits 25 and 144 cycles a CTU for the chroma
banks, which the writer's longer CTU hides.

The output FIFO macros are 64 bits wide and store the beat data only. The tag
of each beat is formed at the FIFO output from a beat counter, which follows
the fixed order of section 3.3, and a four-entry queue of CTU tags that the
drain fills once a CTU.

7.5 FIFOs
---------

The descriptor FIFO and the output FIFO each store 256 entries of 64 bits in
two fakeram7_128x64 macros, interleaved by entry (even entries in macro 0),
with a two-entry flop head and a one-entry write-hold register. The macros
are single-port and give their data a cycle after the address. The FIFO
follows these rules:

* A push into an empty FIFO goes to the head directly (the bypass), and
  appears at the output in the next cycle.
* The head is refilled from the macros ahead of use.
* A push whose macro is being read in that cycle waits in the hold register
  and is written in the next cycle, when the pointers' parities differ. The
  held entry is always in its macro before a read reaches its address, so
  a pop never needs to take it from the hold register.
* With these a push and a pop proceed in every cycle at every occupancy, so
  that a stream passes at one beat a cycle.

7.6 Latency under load
----------------------

A descriptor that follows others closely waits for the windows ahead of it,
and a few shared resources can hold a window back further. The rules below
give the latest cycle by which the samples of each issue cycle must be in
the sample buffer when descriptors and pixels arrive back to back. They are
derived from the architecture and the figures of sections 6 and 7.1 to 7.3,
and apply at every lane count, with the values of the last table of this
section.

The sequencer issues windows in scan order. A window takes one issue cycle
for each string or unmatched pixel that starts inside it, and at least one,
because at most one string starts a cycle. The tail of a string that
started in an earlier window shares the issue cycle of the first string
that starts in the window. An issue cycle is due 11 cycles after the
acceptance of each descriptor whose samples it writes, plus the number of
earlier issue cycles of that descriptor. The 11 cycles of section 7.1 are
thus the bound of a descriptor's first issue cycle, and a second string
that starts inside the first window is due one cycle later. An issue cycle
that takes an unmatched pixel is also due 11 cycles after the acceptance of
that pixel beat, which passes an input register and the pixel buffer as a
descriptor passes the input register and the descriptor FIFO. Finally, an
issue cycle is never due earlier than one cycle after the issue cycle
before it. At 8 lanes an issue cycle that writes another chroma word than
the issue cycle before it, which also writes chroma, is never due earlier
than two cycles after it, because the chroma bank takes the Cb and Cr
writes of a whole word in two cycles. Waiting behind earlier windows in
this way is queueing and is not counted as contention.

Contention is a delay that a shared resource causes beyond these deadlines.
The allowances are given in the following table. Any other delay breaks the
11-cycle bound.

==================== ====================== ============================================
Resource             Delays                 Allowance
==================== ====================== ============================================
CU start             first issue cycle of   list, landing and fetch terms, combined as
(sections 6 and 7.2) a CU, after the last   the last table of this section gives
                     issue cycle of the CU
                     before
Chroma bank port     Cb and Cr words of one at 2 and 4 lanes 1 cycle, only where an
                     issue cycle            issue cycle due one cycle earlier or later
                                            writes another word of the same bank
Luma bank port       luma words of one      the luma bank order below (it adds nothing
                     issue cycle            at 2 and 4 lanes)
Sample-buffer slot   first issue cycle of a due 11 cycles after the close of the
                     CTU                    previous CTU, and after the drain frees a
                                            slot (unbounded under output back-pressure)
Pixel stream         windows of unmatched   none beyond the pixel beat's own deadline
                     runs
Fetches, drain       none                   commits go first on every bank
==================== ====================== ============================================

The CU-start allowance moves the deadline of the CU's first issue cycle, and
the issue cycles after it follow one a cycle from there. It applies only
behind the issue cycles of an earlier CU, so a CU whose descriptors arrive
after the block has gone idle is held to 11 cycles. Its terms come from the
design. The list term is 2 + d cycles, where d is the number of header and
list descriptors of the CU beyond the issue cycles of the last descriptor of
the CU before. The list value of each string is read a cycle ahead, so the
first string of a CU reads the new list one cycle after the switch, and the
header and list descriptors are decoded in order behind the last descriptor
of the CU before, so they overlap at least its issue cycles. The term is a
bound for the latency check and not a throughput figure. The sequencer's
queue of four decoded items lets the decoder take the next CU's header and
lists while earlier strings still wait to issue, and the bench's workload
run, with 16 new entries a CU, takes 1,276 cycles a CTU at 4 lanes, within
the rate of section 6. The landing term is
3 cycles for a CU below another CU. The sequencer compares the row tags of
the staging buffer, which the lane writes of the last two issue cycles and
the staging write update, so such a CU waits three cycles. The list switch
and the landing are independent. At 2 and 4 lanes the allowance adds them,
which their bounds leave room for, and at 8 lanes the bound needs them to
overlap (section 6). At 8 lanes the tag compare therefore counts the
staging write still in flight, so that the landing takes no cycle beyond
the list switch. A CU whose row above is not held and whose fetch starts at
the issue stage waits for the commits in flight, and its first window follows
three cycles after the fetch starts, which gives a fetch term of 2 cycles. At
8 lanes the fetch also waits for bank 3, to which the last row of the CU
before, of width w', can leave w' / 8 words in its luma queue, so the fetch
term grows by w' / 8. A fetch that starts at the CU header adds no term. The
architecture plans one gap cycle a CU and a fetch that runs ahead of the
lanes, so these terms are looser than it by up to four cycles, and by up to
the fetch term where a row is fetched.

The chroma allowance follows from the bank. Cb and Cr share one single-port
bank, and both words of an issue cycle are ready in the same cycle, which is
why the budget of section 7.1 writes Cr one cycle after Cb. At 2 and 4 lanes
a chroma word takes four or two windows. Two issue cycles due in
consecutive cycles that write two words of one chroma bank need four writes
in the three cycles from the first being ready to the second being due, and
the port takes three. Where both write the same word, three writes cover
them, so no allowance is needed. The allowance is added to the chroma words
of that issue cycle only, and it does not move the deadlines of later issue
cycles. At 8 lanes every window of an even row writes a whole word, so the
port would fall one cycle further behind at each window, which no fixed
allowance covers. The pacing of the deadlines spaces such issue cycles two
cycles apart instead, and no chroma allowance arises. The stop limit of
four entries at 8 lanes (section 7.2) lets the sequencer keep this pace. A port that writes in
each cycle the waiting word and component due first, carrying the bytes of
every issue cycle ready by then, meets these deadlines at every lane count.
tests/test_chroma_port.py checks this for every pattern of string starts
over two chroma words at the full rate (8, 4 and 2 windows at 2, 4 and 8
lanes), and for 400 random rows of up to 16 windows with gaps, at each lane
count.

The luma bank order gives the luma allowance. A luma bank writes one word a
cycle, and a word is ready one cycle before the deadline of its issue cycle
(section 7.1). The luma words of each bank are taken in issue order, and in
scan order within an issue cycle, each written one cycle after the word
before it in that order or when it is ready, whichever is later. The luma
words of an issue cycle are due at the later of its deadline and the cycle
in which its last luma word is written in this order. The allowance does not
move the deadlines of later issue cycles. At 2 and 4 lanes an issue cycle
writes one luma word and issue cycles are due at least a cycle apart, so the
order adds nothing. At 8 lanes the two words of a window are due at its
deadline, and on a 64-wide odd row at the full rate the words of the k-th
window are due k cycles after its deadline, 7 cycles for the last. Inside a
CU the three rows between two rows of one bank take at least 3w / 8 cycles,
so each row finds its bank empty and its windows take up to w / 8 - 1.

The order also carries over from the CU before. Its last row and the fourth
row of the next CU (row y0 + 3) are both in bank 3. At the full rate the last
row of a CU of width w' keeps bank 3 busy until w' / 8 - 1 cycles after the
deadline of its last window. The first issue cycle of the next CU is due at
the earliest s + 1 cycles after that deadline, where s is its CU-start
allowance, and the fourth row follows at least 3w / 8 cycles later. The
windows of the fourth row therefore take up to
w / 8 - 1 + max(0, w' / 8 - 3w / 8 - s). For example, a 64x8 CU at rows 24
to 31 has row 31 due at cycles D to D + 7 and keeps bank 3 busy until D + 14. An 8x8 CU at (0, 32) with s = 3
has row 35 due at D + 14, and its two words are written at D + 15 and D + 16,
so its allowance is 2. Below another CU s is at least 3 at 8 lanes, so only an
8-wide CU behind a 64-wide one gains, by up to 2 cycles. At the top of the CTU
the CU before is at most 32 wide and nothing is gained. The earlier rows of
the CU before leave their banks empty before its last deadline, and its last
row starts with bank 3 empty, so no bank carries more than this. The latency
records give the allowance of each issue cycle from this order with every
issue cycle due one cycle after the one before plus its waits. Deadlines later
than these move each write by no more than they move, so the recorded
allowance is never below the one that the deadlines of a run give.

A chroma word later than these rules, a luma word later than the luma bank
order and a window held back by the chroma queue beyond the pacing are not
contention. The latency cases each hold one CTU, so the sample-buffer slot is
not exercised by them.

The values that differ between lane counts are given in the following
table, where w is the width of the CU, w' that of the CU before and s the
CU-start allowance.

======================================== ============ ============ ==============
Item                                     2 lanes      4 lanes      8 lanes
======================================== ============ ============ ==============
windows of a chroma word                 4            2            1
luma words of a window                   1 (half)     1            2
CU start, top row of the CTU             2 + d        2 + d        2 + d
CU start, below another CU               5 + d        5 + d        max(2 + d, 3)
fetch term, row above not held           2            2            2 + w' / 8
due after an issue cycle of another      1            1            2
chroma word
chroma bank allowance                    1 cycle      1 cycle      none
luma bank allowance                      none         none         up to w / 8 - 1, and in
                                                                   row y0 + 3 up to
                                                                   w / 8 - 1 + max(0,
                                                                   w' / 8 - 3w / 8 - s)
======================================== ============ ============ ==============

7.7 SRAM timing guard band
--------------------------

The SRAM views of the PDK hold one typical corner (0.7 V, 25 C). Every
macro has a flat 50 ps setup and hold check and a clock-to-output of 218 ps,
and sign-off reads these figures at SS and FF as well. The figures at SS and
FF are bounded from the PDK's own flip-flops (DFFHQN x1 to x3 and SDFH x1
and x2, in the RVT, LVT, SLVT and SRAM threshold flavours), whose tables
hold all three corners. For each arc the largest change from TT is taken
over the table points with both slews up to 80 ps, which covers the slews
at the macro pins, both as a difference and as a ratio (points of at least
20 ps at TT). The guard band is the larger harm of the two. flow/sram_guard.py
computes the following table.

==================== ====== ======= ========== ===== ======
Check                Corner Typical Difference Ratio Guard
==================== ====== ======= ========== ===== ======
hold into the macro  FF     50      +10.4      0.87  11
hold into the macro  SS     50      +15.8      1.55  28
setup into the macro SS     50      +25.5      1.78  40
setup from the macro SS     218     +97.0      1.64  141
hold from the macro  FF     218     -54.9      0.66  75
==================== ====== ======= ========== ===== ======

Times are in ps. For a hold check the guard is the largest growth of the
requirement, and for a path from the macro the largest shrink or growth of
the clock-to-output.

The flow holds the guard of hold at FF. Its repairs after the clock tree,
on routed parasitics and by Vt swap add 11 ps to the 8 ps hold uncertainty
at the clock pin of each macro (flow/sram_guard.tcl), so a pin that reads
hold slack of zero in the flow has 11 ps in sign-off. The flow times SS and
FF in one session with one set of constraints, so it cannot hold a
different guard at each corner. The last Vt swaps of the routed database
(flow/vt_swap.tcl and flow/vt_final.tcl) also hold the guard of setup into the macros at SS: they
add 40 ps to the 33 ps setup uncertainty at each macro's clock pin, so the
setup swaps work a path into a macro until it reads 5 ps in the flow. The
repairs before them do not hold that guard. ``make sram-guard`` (flow/sram_slack.tcl) checks all five guards on the
routed database. It times each corner in a session of its own from the
project SDC, as sign-off does and without the flow's added uncertainty, and
fails on any slack below its guard. On the
database of release 1.1 (run R1) it read, in ps: hold into the macros 59.4
at SS and 0.4 at FF, setup into them 119.6 and from them 368.4 at SS, and
hold from them 172.2 at FF, so only hold at FF fell short of its guard.

8. Registers and crossings
==========================

The register port uses a four-phase handshake on ``reg_clk``. The register
file answers every access from its own domain, reading shadow copies of core
status, so an access never waits for the core and completes while the core is
in reset. The register map is given in the Myrtlet-SPR interface description,
section 5.

Core status crosses to ``reg_clk`` by a four-phase request and acknowledge
with a held-data register, which carries the error count, the CTU count, the
idle bit and the causes raised since the last transfer. The sticky cause
bits live on ``reg_clk``. Each transfer ORs its causes into them, so each
cause event is sent exactly once. A write of one clears a bit, and when a
set and a clear meet in one cycle the set wins. The enable bit crosses to
``clk`` through a two-flop synchronizer. The state of ``rst_n`` and of
``fab_rst_n`` reaches ``reg_clk`` through two-flop synchronizers of its own,
and while the core shows reset the shadows read their reset values.

The register file also shows the largest number of core cycles that one CTU
took since ``rst_n``, from the sequencer taking its CTU start to its last
sample write, or to the taking of the CTU end or CTU start that closes it
where that is later (register CTU_CYCLES). The bench's throughput figure
reads it.

Clearing enable stops the sequencer before it takes the next CTU start, and
setting it again resumes there.

9. Pass-through
===============

The 289-bit fabric bus (valid, 32-bit tag, 256-bit data) passes through two
flop stages on ``fab_clk``. Nothing in the unit reads it. The valid bit is
reset by ``fab_rst_n``, and the data and tag stages are behind a clock gate
enabled by the valid bit of their input.

The second stage is clocked later than the first by two buffers ahead of
its clock gate, about 40 ps at SS and 22 ps at FF. The input budget counts
from the mean arrival of ``fab_clk``, so the first stage then sits before
that mean and its inputs meet hold without buffers, and the middle leg
gains the same time. Both stages stay within the port skew limit of
section 11.1.

10. Physical plan
=================

10.1 Outline
------------

Twelve 256x32 macros (8.36 x 42 um) make 4,214 um2 and four 128x64 macros
(16.72 x 21.6 um) make 1,445 um2. The standard-cell area is taken from the
first synthesis. At a starting utilization of 54% and an aspect ratio of
1.2:1 the outline is set from these figures, with a 2.16 um margin between
the core and the die edge.

The RTL is frozen. The synthesis of the frozen RTL gave 50,564 standard
cells (6,845.1 um2 with scan flops) and the outline in the following table.

=============== ====================
Item            Value
=============== ====================
die width       171.018 um
die height      143.370 um
die_area_um2    24,518.85
core            166.698 x 139.050 um
core area       23,179.36 um2
=============== ====================

After the freeze, an RTL change needs a reason from a report, a review or
a failing test.

10.2 Floorplan
--------------

The floorplan follows the data flow from north to south. Descriptors, pixels
and register accesses enter on the north edge, where the descriptor FIFO
macros, the sequencer, the list and the register file sit. The twelve sample
macros form one row across the middle of the die as six facing pairs. In each
pair one macro is mirrored (MY) so that both pin edges face a shared channel
of about 6 um. Slot 0 and slot 1 of one luma bank form a pair. The drain, the
output FIFO macros and the sample stream pins sit in the southern half.

The pass-through enters on the west edge and leaves on the east edge, at the
height of the macro row. Its first stage is fenced in a strip along the west
edge and its second in a strip along the east edge. Macro channels get soft
placement blockages.

10.3 Power grid
---------------

Rails run on M1 and M2. Straps on M5 and M6 cross the core, and each macro
gets M5 straps of its own over its M4 supply bars. M7, M8 and M9 form the
mesh that carries the supply to pins on M9. Signals use M1 to M7. The static
drop must stay within 3% on each rail with 1.5 mW added for every active
SRAM. The straps are given in the following table.

====== ========= ======== ====== ==========================================
Layer  Width     Pitch    Dir.   Purpose
====== ========= ======== ====== ==========================================
M1, M2 0.018 um  0.54 um  E-W    cell rails
M5     0.12 um   5.4 um   N-S    core straps to the rails
M5     0.12 um   2.16 um  N-S    over each macro, to its M4 bars
M6     0.288 um  5.4 um   E-W    core straps
M7     0.544 um  10.8 um  N-S    joins M6 to M8
M8     2.0 um    5.4 um   E-W    mesh
M9     2.0 um    5.4 um   N-S    mesh and supply pins
====== ========= ======== ====== ==========================================

The pitch is that of one rail, and the two rails alternate. The mesh is
sized from the current that the block draws. On the workload the block draws
80.3 mW, or 115 mA at 0.7 V, and the twelve sample macros in the middle row
draw 4.05 mW each (their Liberty power and the 1.5 mW allowance), 70 mA
together (run P8). A rail's straps of width w at pitch p on a layer of
0.401 ohm per square give that rail a sheet resistance of 0.401 p / w. The
first grid had 1.6 um straps at 21.6 um on M8 and M9, or 5.4 ohm per square,
and its drop was 3.85% on VDD and 3.72% on VSS. Nearly all of it lay across
the mesh between the feed points, because each macro's node sat within
2 mV of the cells beside it. At 2.0 um and 5.4 um the mesh is 1.08 ohm per
square, five times lower. With this grid built on the routed database of run
P8 and the same bumps and power, the drop was 1.11% on VDD and 1.42% on VSS
with 0.8 um M7 straps, and 1.19% and 1.47% with the 0.544 um straps that
rule M7.W.2 (at most 640 nm) allows.
The macros' own M5 straps also land a via on every M4 bar, which the core
straps alone missed on 55 bars of one macro.

The grid is fed at the chip's bumps over the block. The bumps of each rail
lie on a 50 um square grid, VDD's starting 10 um and VSS's 35 um from the
lower-left corner of the die in both axes. A bump's 16 um pad lands on the
nearest M9 strap of its rail, which is fed at points 4 um apart along the
pad.

10.4 Approved cells
-------------------

The don't-use list is written by a project script from the installed
libraries: every logic cell below x1 drive, the AO333, AOI333, OA333 and
OAI333 cells, and every SLVT sequential cell. LVT gives the flops and clock
buffers, and SLVT is used for logic only, within 28% of instances.

11. Timing budget
=================

The budget for the slow corner with 5% OCV on cells and nets and 10% on the
SRAMs is given in the following table.

============================ =================================================
Path                         Budget
============================ =================================================
core register to register    1,111 ps less 33 ps uncertainty and about 80 ps of
                             clock-to-Q and setup
descriptor and pixel inputs  1,111 - 420 - 33 = 658 ps to the first flop
sample outputs               1,111 - 450 - 33 = 628 ps from the last flop
pass-through input leg       1,000 - 550 - 30 = 420 ps
pass-through output leg      1,000 - 500 - 30 = 470 ps
register port                10 - 4 - 0.3 = 5.7 ns each way
============================ =================================================

11.1 Clock trees
----------------

Both trees are built from the placed registers with BUFx12 and BUFx8 LVT
buffers, estimated on M5 wires. After the tree is built, each SRAM clock pin
gets a buffer of its own beside the macro, driven by the net that drives the
nearest register leaf of its clock, so that the macro sits at the leaf level.
An SRAM clock pin loads 25 fF, which is the load of about forty register
clock pins, and two of them on one leaf raised that leaf's clock slew to
63 ps at TT. Every clock gate is moved onto its registers before the tree. The targets follow from the
port budgets and from hold. Every port budget counts from the mean arrival
at the registers of its clock, so each port register must sit within 5% of
the period of that mean (55 ps on ``clk``, 50 ps on ``fab_clk``). A shift
link costs a hold buffer for about every 8 ps by which its capture clock is
late at FF, so each scan chain takes the free registers first and then the
registers of one clock gate after another, and no link crosses between two
gated branches except where a chain moves on to the next gate. The targets
are given in the following table.

=============================== ==================================================
Item                            Target
=============================== ==================================================
insertion delay                 as built; the port budgets follow it
port registers from the mean    at most 55 ps on ``clk``, 50 ps on ``fab_clk``,
                                at every corner
``fab_clk`` second stage        35 to 45 ps after the first at SS
clock pin slew at TT            at most 60 ps
hold margin in the flow         6 ps, with the repair on routed parasitics for
                                the rest
=============================== ==================================================

