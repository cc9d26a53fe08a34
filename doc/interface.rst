.. ============================================================================
.. interface.rst : integration interface of the spr block
.. ============================================================================

=========================================
Myrtlet-SPR integration interface
=========================================

1. Overview
===========

The block ``spr`` sits between the entropy decoder and the loop filter. It
takes string descriptors and unmatched pixels on two input streams, rebuilds
one 64x64 CTU at a time in a two-slot sample buffer, and sends every closed
CTU as 768 sample beats with a position tag. A register port on its own clock
gives control and status, and a 289-bit fabric bus passes through the block
on a third clock without being read.

Every output port is driven from a flop, and no input reaches an output
through logic alone. The parameter ``LANES`` sets the number of scan positions
written a cycle. The supported values are 2, 4 and 8, the default is 4, and the
value can be read from the ID register.

2. Ports
========

The top-level ports are listed in the following table. The reset column gives
the value of an output while the reset of its own domain is asserted, from the
first edge of that reset, or the treatment of an input during that reset.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 22 44

   * - Name
     - Dir
     - Width
     - Clock
     - During reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.111 ns.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - Core reset, active low, synchronous.
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - Descriptor offered.
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 0, high from the first ``clk`` edge that samples ``rst_n`` high
     - Descriptor can be taken.
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - ignored
     - Descriptor.
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - Unmatched pixel offered.
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - 0, high from the first ``clk`` edge that samples ``rst_n`` high
     - Pixel can be taken.
   * - ``pix_data``
     - in
     - 32
     - ``clk``
     - ignored
     - Unmatched pixel. Bits 31:24 are ignored.
   * - ``smp_valid``
     - out
     - 1
     - ``clk``
     - 0
     - Sample beat offered.
   * - ``smp_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - Sample beat can be taken.
   * - ``smp_data``
     - out
     - 64
     - ``clk``
     - not reset, holds after the first edge
     - Eight samples of one row of one component.
   * - ``smp_tag``
     - out
     - 16
     - ``clk``
     - bits 10:0 are 0, bits 15:11 not reset
     - Position tag of the beat on ``smp_data``.
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register clock, 10 ns.
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     -
     - Register reset, active low, synchronous.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - not answered until release
     - Access request, four-phase.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - ignored
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - ignored
     - Byte address of the register.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - ignored
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 0
     - Access acknowledge, four-phase.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 0x0000_0000
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - Fabric clock, 1.000 ns.
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     -
     - Fabric reset, active low, synchronous.
   * - ``fab_in_valid``
     - in
     - 1
     - ``fab_clk``
     - ignored
     - Fabric beat present.
   * - ``fab_in_tag``
     - in
     - 32
     - ``fab_clk``
     - ignored
     - Fabric tag.
   * - ``fab_in_data``
     - in
     - 256
     - ``fab_clk``
     - ignored
     - Fabric data.
   * - ``fab_out_valid``
     - out
     - 1
     - ``fab_clk``
     - 0
     - Fabric beat present, two cycles after its input.
   * - ``fab_out_tag``
     - out
     - 32
     - ``fab_clk``
     - not reset, holds
     - Fabric tag, two cycles after its input.
   * - ``fab_out_data``
     - out
     - 256
     - ``fab_clk``
     - not reset, holds
     - Fabric data, two cycles after its input.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in func mode, 1 in shift mode.
   * - ``scan_in``
     - in
     - 17
     - chain clock
     -
     - Scan chain inputs. Not connected before the chains are stitched.
   * - ``scan_out``
     - out
     - 17
     - chain clock
     -
     - Scan chain outputs. Tied to 0 before the chains are stitched.

The data outputs that have no reset (``smp_data``, ``smp_tag`` bits 15:11,
``fab_out_tag`` and ``fab_out_data``) must be qualified with their valid bit.
``smp_data``, ``fab_out_tag`` and ``fab_out_data`` can change once at the
first edge of their reset. ``smp_data`` then takes the next word of the output
FIFO, after a beat taken at that edge or a push into an empty FIFO, and the
fabric outputs take a beat that was in the first stage, without its valid
bit.

3. Clocks and resets
====================

The three clocks are mutually asynchronous. Their periods, the scan mode and
the minimum length of each reset are given in Myrtlet-SPR string and palette
reconstruction unit specification, section 2 (Clocks, resets and modes).

Each reset is asserted and released synchronously to its own clock and
clears only its own domain. The resets can be applied in any order and at any
time, including with traffic in flight (section 6.6). After ``rst_n`` the
unit has no CTU open and an empty reference list, so the descriptor stream
must restart with a CTU start, and the pixel stream restarts with the first
pixel of the first run.

4. Streams
==========

4.1 Handshake
-------------

A beat moves on a rising edge of ``clk`` where valid and ready are both high.
The following rules apply to the three core streams:

* ``desc_ready``, ``pix_ready`` and ``smp_valid`` come from flops and do not
  depend on any input in the same cycle.
* Ready can be high without valid, and a sender can raise valid without
  waiting for ready.
* The unit does not require a sender to hold valid until the beat is taken.
  It takes only what it sees on an edge with ready high.
* Once ``smp_valid`` is high, it stays high and ``smp_data`` and ``smp_tag``
  stay stable until the beat is taken.
* ``smp_ready`` can be held low for any time. The drain stops and no beat is
  lost.

The descriptor and pixel streams must be driven independently of each other.
Pixels are taken only while their run is issued, and at most four are held
ahead of it. A sender that holds back descriptors until its earlier pixels
are taken can therefore deadlock the unit.

4.2 Descriptor stream
---------------------

The descriptor format is given in Myrtlet-SPR string and palette
reconstruction unit specification, section 3.1 (Descriptor format), and the
order of descriptors in section 4 (Decoding rules) of the same document.

The input register and the descriptor FIFO hold up to 258 descriptors that
the sequencer has not taken. When 258 are held at the end of a cycle,
``desc_ready`` is low in the next cycle, and it is high again in the cycle
after the sequencer takes one. The
sequencer takes at most one descriptor a cycle. A malformed descriptor never
stalls the stream. Its outcome and cause are given in section 5 (Errors) of
the specification.

4.3 Pixel stream
----------------

The pixel format is given in Myrtlet-SPR string and palette reconstruction
unit specification, section 3.2 (Pixel format). The pixel buffer holds four
pixels. ``pix_ready`` is low while all four entries are full, and a push and
a pop can proceed in the same cycle at any lower occupancy.

Every unmatched run takes exactly its count of pixel beats, including a run
that overruns its CU, a run of a rejected CU and a run with no CU open. The
pixel stream therefore stays aligned with the descriptor stream after any
error.

4.4 Sample stream
-----------------

The beat format, the tag fields and the beat order of a CTU are given in
Myrtlet-SPR string and palette reconstruction unit specification, section 3.3
(Sample beat and tag). Each CTU gives 768 beats, and CTUs are sent in the
order of their CTU start descriptors. A CTU is sent only after it has
closed.

The tag is not stored with the beat. It is formed at the FIFO output from
the position of the beat in the fixed order and from a four-entry queue of
CTU tags, which is filled when each CTU is handed to the drain.

4.5 Fabric pass-through
-----------------------

The fabric bus has no ready. A beat that has ``fab_in_valid`` high appears on
the outputs two ``fab_clk`` cycles later with ``fab_out_valid`` high. The tag
and data stages load only when the valid bit at their input is high, so the
outputs hold the last beat while ``fab_out_valid`` is low.

5. Registers
============

5.1 Register map
----------------

The register file lives on ``reg_clk``. Core status is read from shadow
copies, so an access never waits for the core. The registers are listed in
the following table. Every other address, including addresses that are not
a multiple of 4, reads 0 and ignores writes. Writes to read-only registers
are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 14 58

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5350_01nn
     - 31:16 block code 0x5350, 15:8 version 0x01, 7:0 ``LANES`` (nn).
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0001
     - 0 enable. Clearing it stops the sequencer before it takes the next
       CTU start (section 6.4). 31:1 read 0.
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0001
     - 0 idle, 1 core in reset, 2 fabric in reset. 31:3 read 0.
   * - 0x0C
     - CAUSE
     - W1C
     - 0x0000_0000
     - 7:0 sticky error causes, one bit a cause in the order of section 5
       (Errors) of the specification. Writing 1 clears a bit. 31:8 read 0.
   * - 0x10
     - ERROR_COUNT
     - RO
     - 0x0000_0000
     - 31:0 errors since ``rst_n``, one for each distinct cause that a
       descriptor raises. Wraps.
   * - 0x14
     - CTU_COUNT
     - RO
     - 0x0000_0000
     - 31:0 CTUs closed and handed to the drain since ``rst_n``. Wraps.
   * - 0x18
     - CTU_CYCLES
     - RO
     - 0x0000_0000
     - 15:0 largest number of core cycles that one CTU took since ``rst_n``,
       counted in ``clk`` edges from the one at which the issue stage takes
       its CTU start to its last sample write, or to the taking of the CTU
       end or CTU start that closes it where that is later, both edges
       included. With the sequencer idle the issue stage takes a CTU start
       at the third ``clk`` edge after its acceptance. Stops at 0xFFFF.
       31:16 read 0.

STATUS bit 0 is 1 when the core holds no descriptor, pixel or beat and no
CTU is open. Bits 1 and 2 follow ``rst_n`` and ``fab_rst_n`` through two-flop
synchronizers on ``reg_clk``. ERROR_COUNT, CTU_COUNT, CTU_CYCLES and STATUS
bit 0 are shadows of core values. They lag the core by at most two status
transfers, which is less than 16 ``reg_clk`` cycles.

5.2 Access handshake
--------------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
until ``reg_ack`` rises. The register file takes the access at the first
rising edge of ``reg_clk`` where ``reg_req`` is high and ``reg_ack`` is low.
At that edge a write updates its register, a read loads ``reg_rdata``, and
``reg_ack`` rises. The requester then drops ``reg_req``, and ``reg_ack``
falls at the next edge. A new request can be raised once ``reg_ack`` is low.
``reg_rdata`` holds its value until the next read.

The following table shows an access with the requester acting in the cycle
after each edge.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Edge
     - ``reg_req`` before the edge
     - ``reg_ack`` at the edge
     - Action at the edge
   * - 1
     - 1
     - rises
     - Write done or ``reg_rdata`` loaded.
   * - 2
     - 0
     - falls
     - None.

An access therefore takes two ``reg_clk`` cycles. It completes while the core
or the fabric is in reset.

6. Contention and ordering
==========================

This section gives the outcome wherever two requests can meet on one address
or resource.

6.1 Sample-buffer bank ports
----------------------------

Each of the twelve sample macros has one port, which three requesters can
use: the commits of the staging buffer (writes), the first-row fetch (reads)
and the drain (reads). The port of each macro is granted every cycle in the
fixed order commit, fetch, drain. The granted request is registered at the
macro inputs, so a commit reaches the macro at the second edge after it is
granted and read data returns two cycles after the request.

The luma macros of the slot being written see only commits and fetches, and
those of the slot being drained see only the drain, so the luma drain needs
no grant. A CTU is handed to the drain only after every one of its commits
has been passed to the sample buffer and the drain has issued every read of
the other slot. A slot is therefore never written and drained at the same time.

The four chroma macros are shared by both slots. The drain reads banks 0 and
1, or 2 and 3, in one cycle and proceeds only when neither bank has a commit
or a fetch in that cycle. Otherwise it retries in the next cycle. The bound
that this gives on the drain is derived in Myrtlet-SPR string and palette
reconstruction unit specification, section 7.4 (Drain).

A fetch of the row above a CU starts only after the staging buffer has
written every commit of the earlier CUs. The wait is needed because a commit
can trail the write of its word. A luma word is committed in the cycle after
each write, and chroma commits pass a queue of eight entries because Cb and
Cr share a bank. A fetch issued while a commit of the same word was pending
would read the old word. A CU header that finds the sequencer empty and
every commit written starts the fetch at once. Any other CU starts it when it
reaches the issue stage and the pipeline has drained, unless the staging
buffer already holds every word of the row above with a matching row tag. No
fetch is then made, and the CU starts once the lane writes in flight have
landed.

The windows of the CU's first row are issued while the fetch runs, each once
the words above it are in the staging buffer. They commit to other banks than
the row above, which the fetch reads, so commits and fetches do not meet in
practice, and the priority of commits is kept as the rule for the case.

6.2 FIFO push and pop in one cycle
----------------------------------

The descriptor FIFO and the output FIFO have the same structure: two
single-port 128x64 macros interleaved by entry, a two-entry flop head and a
one-entry hold register. The outcome of a push and a pop in the same cycle
is given in the following table for each state.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Push and pop in the same cycle
   * - Empty
     - No pop is possible. A push goes to the head directly (the bypass) and
       appears at the output in the next cycle.
   * - Entries in the head only
     - The pop takes the head entry and the push goes to the head through
       the bypass, so the output is valid in the next cycle.
   * - Entries in the macros
     - The pop takes the head entry, and the head is refilled from the
       macros ahead of use. The push is written into its macro. If that
       macro is being read in the same cycle, the push waits in the hold
       register and is written in the next cycle, when the read pointer has
       moved to the other macro. A pop can take the entry in the hold
       register directly.
   * - Full
     - Ready comes from a flop driven by a credit count of 258 entries
       (``desc_ready`` for the descriptor FIFO, the drain's ready for the
       output FIFO). It is low in the cycle after the FIFO fills. A pop
       raises it for the next cycle, and from then a push and a pop proceed
       in every cycle.

A stream therefore passes at one beat a cycle at any occupancy. The pixel
buffer is a four-entry flop queue and is described in section 4.3.

6.3 CAUSE write against a cause update
--------------------------------------

The sticky cause bits live on ``reg_clk``. The core sends each cause event
once, in the first status transfer after it is raised, and each transfer ORs
its causes into CAUSE. When a write of CAUSE and a transfer meet in one
``reg_clk`` cycle, a bit that is both set and cleared stays set. Bits that
are only cleared are cleared, and bits that are only set are set. An event
that was cleared is not sent again, so a clear never brings back an old
cause.

6.4 CTRL write against a CTU start
----------------------------------

CTRL bit 0 reaches ``clk`` through a two-flop synchronizer, two to three
``clk`` cycles after the ``reg_clk`` edge that takes the write. The
sequencer reads it when a CTU start is at the head of the descriptor FIFO and
no CTU is open. A CTU start that reaches this point before the new value does
is taken. A change of CTRL therefore takes effect at the next CTU start that
the sequencer reaches.

With enable clear, the open CTU and its descriptors complete and its samples
drain. A CTU start that finds a CTU still open closes it with the causes of
section 5 of the specification (early for a CU not complete, incomplete for
unclaimed blocks) and then waits. The waiting CTU start stays at the head of
the FIFO, and ``desc_ready`` falls once the FIFO is full. Setting enable again resumes
at that CTU start. ``rst_n`` does not change CTRL, and ``reg_rst_n`` sets
enable again.

6.5 Shadow registers during and after each reset
------------------------------------------------

The values read from the shadow registers around each reset are given in the
following table. The core is seen in reset two to three ``reg_clk`` edges
after ``rst_n`` falls and seen out of reset two to three edges after it
rises, and the same delay applies to ``fab_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - During the reset
     - After release
   * - ``rst_n``
     - Until the core is seen in reset, the last shadow values are read.
       From then STATUS reads idle and core in reset (0x3 with the fabric
       running), and ERROR_COUNT, CTU_COUNT and CTU_CYCLES read 0. CTRL,
       CAUSE and ID are unchanged.
     - STATUS bit 1 clears when the core is seen out of reset. The counters
       read 0 until the first transfer after the reset, which carries the
       values counted since the release.
   * - ``fab_rst_n``
     - STATUS bit 2 is set once the reset is seen. No other register
       changes.
     - STATUS bit 2 clears once the release is seen.
   * - ``reg_rst_n``
     - No access is answered.
     - CTRL reads 1 and CAUSE reads 0. STATUS reads idle and the counters
       read 0 until the next transfer. The core values were kept, so the
       shadows return to them within two transfers.

6.6 Resets against transfers in flight
--------------------------------------

The following table gives what each reset drops and what it keeps on each
port. A reset does not affect the ports of the other domains.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n``
     - ``fab_rst_n``
     - ``reg_rst_n``
   * - Descriptors
     - Dropped: descriptors accepted but not yet taken, the open CTU and CU
       and the reference list. A beat offered during the reset is not
       taken.
     - Not affected.
     - Not affected, except that enable is set again.
   * - Pixels
     - Dropped: the buffered pixels. A beat offered during the reset is not
       taken.
     - Not affected.
     - Not affected.
   * - Samples
     - Dropped: every CTU not yet sent in full, including the beats in the
       output FIFO. ``smp_valid`` falls at the first edge of the reset, and
       the next beat after release is beat 0 of the next CTU to close. The
       sink must discard a CTU that was cut.
     - Not affected.
     - Not affected.
   * - Register port
     - Not affected. Accesses complete, and the shadows read as in section
       6.5.
     - Not affected.
     - An access in progress is abandoned and ``reg_ack`` falls. A write
       taken before the reset is overwritten by the reset values of CTRL and
       CAUSE, and read data is lost.
   * - Status transfer
     - The core request and the causes not yet sent are dropped. The held
       data has no reset, so a transfer that the register side is capturing
       completes with stable data, and its causes can still reach CAUSE. No
       new transfer starts until the register side has dropped its
       acknowledge.
     - Not affected.
     - The core keeps its request up, and the transfer completes after
       release. Its causes are set in the cleared CAUSE.
   * - Fabric bus
     - Not affected.
     - Dropped: up to two beats in the stages. ``fab_out_valid`` falls at
       the first edge of the reset. Tag and data are kept.
     - Not affected.

6.7 Pass-through
----------------

The pass-through has no ready and no other requester, so nothing can meet
on it. Nothing in the unit reads the fabric bus, and the only signal that
crosses from the fabric domain is ``fab_rst_n``, which reaches STATUS bit 2.
