.. ============================================================================
.. place-list-rebuild.rst : list rebuild path after global placement
.. ============================================================================

=================================================
Run record: list rebuild path at global placement
=================================================

1. Cause
========

The first global placement of the full RTL (P1) missed the core clock by
124.6 ps at the slow corner, on one group of paths. The worst path ran from
the registered reuse flags of the reference list through a ripple count of
the dropped entries and then the five shift stages of the compaction network
into the next list, about 28 cells deep. The tool's lines were these.

.. code-block:: text

   Startpoint: u_ref_list.compact_reuse[0]$_DFFE_PP_
   Endpoint: u_ref_list.g_next[27].entry_data[13]$_DFFE_PP_
   ...
        2    2.22   43.57   95.84   95.84 v u_ref_list.compact_reuse[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
        2    2.16   38.26   25.10  121.02 ^ _53808_/Y (XNOR2x1_ASAP7_75t_SL)
   ...
        1    0.71   32.20   13.84 1169.20 ^ _55502_/Y (OAI22x1_ASAP7_75t_SL)
                                  -124.58   slack (VIOLATED)

2. Fix
======

The counts of dropped entries now come from a log-depth prefix network in
the header cycle and are registered with the flags, so the rebuild cycle
holds only the five shift stages (commit 621abb7). The rebuild still writes
the next list one cycle after the header, so the function and the list
timing are unchanged.

3. Result
=========

The following table compares the two runs.

============================== ============ ============
Figure                         P1           P2
============================== ============ ============
WNS clk (ps)                   -124.6       -12.5
TNS clk (ps)                   -820         -12.5
clk minimum period (ps)        1,235.6      1,123.5
WNS fab_clk (ps)               +83          +83
============================== ============ ============

P2's remaining path ran from the sequencer's closing flag to the current
string count and was within the 55 ps allowed at this stage. Both runs used
an RTL that the mutation check later showed to be read wrongly by Yosys
(lane bytes written at a variable index), so their netlists did not match
the RTL and their figures are timing estimates only. Run P3 repeats the flow
on the corrected RTL.
