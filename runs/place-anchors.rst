.. ============================================================================
.. place-anchors.rst : mirrored placement of the mended RTL
.. ============================================================================

================================================
Run record: mirrored placement and its anchors
================================================

1. Cause
========

Run R3 built commit 62c15a7, the RTL with the three mends of the reference
list rebuild, the CTU start with enable clear and the fetch of the row
above, from an empty work area on eight threads. Global placement put the
sequencer on the east side of the die and the reference list on the west,
the mirror image of every earlier run. The list-size cone then lay between
the compaction registers at the west edge and the descriptor FIFO head at
the north-east, and the worst path crossed the die three times. The
following table gives the centre of each unit's registers in the placed
databases of R2 (commit 98dcde7, the RTL before the mends) and R3.

=================================== ================ ================
Registers                           R2 x, y (um)     R3 x, y (um)
=================================== ================ ================
u_desc_fifo (303)                   54.7, 129.8      118.9, 132.5
u_sequencer (844)                   34.5, 85.9       128.5, 82.9
u_sequencer.decode_claimed (64)     11.0, 116.9      161.6, 130.5
u_ref_list (1,754)                  116.3, 113.5     70.0, 113.4
u_ref_list.compact_shift (140)      48.6, 105.9      12.2, 110.2
u_sequencer.list_size (6)           36.8, 119.5      20.6, 95.3
=================================== ================ ================

The tool's lines for the worst path after detailed placement were these,
with the cell locations added from the database.

.. code-block:: text

   Startpoint: u_desc_fifo.u_fifo.head0_data[16]$_DFF_P_      (127.1, 128.5)
   Endpoint: u_ref_list.next_size[2]$_SDFFE_PN0P_             (26.2, 95.8)
        2    2.11   38.40   76.75   76.75 v u_desc_fifo.u_fifo.head0_data[16]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
        3   17.87   30.90   34.83  111.68 v place18105/Y (BUFx6f_ASAP7_75t_L)        (128.6, 128.2)
        3   14.77   29.42   41.50  176.92 v place18104/Y (BUFx6f_ASAP7_75t_L)        (58.8, 107.7)
        3    9.11   48.32   51.64  244.88 v place18103/Y (BUFx2_ASAP7_75t_L)         (20.6, 83.2)
   ...  popcount of the reuse flags near (7, 50), then
        5   31.62   32.57   31.27  901.72 v place15042/Y (BUFx6f_ASAP7_75t_L)        (32.0, 48.1)
                223.73   73.15  974.87 v _67220_/B (OR2x2_ASAP7_75t_SL)            (142.8, 101.2)
   ...
                                 -229.32   slack (VIOLATED)

Synthesis without wires gave +132.6 ps against +135.1 ps before the mends,
so the logic is not longer. The clock tree step's repair started at
-318.8 ps on 467 endpoints and stopped at -166.8 ps, and R3 was stopped
there. R2, which was also stopped (in detailed routing, because its RTL
lacked the mends), gives the placement that met timing.

2. Fix
======

flow/anchors.tsv holds the places of the 2,861 registers of the sequencer,
the descriptor FIFO and the reference list in R2's placed database, written
by flow/anchors_from_odb.tcl. The pre-placement hook (flow/anchors.tcl)
holds the registers that it finds there FIRM during global placement, and
the post-placement hook releases them, so that detailed placement and the
repairs move them as before. The hook fails when it finds fewer than 90% of
the table's registers, so a rename in synthesis cannot leave the table
silently unused. Run R4 is the flow of commit a9c8630 with the anchors.

3. Result
=========

The following table compares the worst setup slack of the core clock at
the slow corner, by the flow's own reports.

=============================== ============ ============ ============
Stage                           R2           R3           R4
=============================== ============ ============ ============
global placement (ps)           -7.8         -226.6       -16.6
placement repair (ps)           -16.5        -220.6       -42.5
detailed placement (ps)         0.0          -229.3       see build-r4
=============================== ============ ============ ============

In R4 2,859 of the 2,861 registers were found (the two others,
u_sequencer.fetching and fetch_wait, were replaced by the fetch mend), and
its worst path after global
placement runs from u_sequencer.held_payload to u_sequencer.next_value,
the path that also led in R2.
