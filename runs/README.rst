.. ============================================================================
.. README.rst : run table of the spr block
.. ============================================================================

==========
Run table
==========

Each run that decided something is listed below with the stage it reached
and its figures at the slow corner (SS, 0.63 V, 100 C). Slack after global
placement is taken with ideal clocks and estimated wires. Hold before the
clock tree is not meaningful and is not listed. Runs with a record have a
file of their own in this folder.

===== ======= ========= =============== ======= ========= ======== ===== ====== ======================
Run   Commit  Stage     WNS clk/fab ps  TNS ps  Hold      Overflow DRC   Cells  Record
===== ======= ========= =============== ======= ========= ======== ===== ====== ======================
P1    48e262b placement -124.6 / +83    -820    not built none     n/a   --     place-list-rebuild.rst
P2    621abb7 placement -12.5 / +83     -12.5   not built none     n/a   --     place-list-rebuild.rst
P3    07e8472 placement +21.7 / +82.7   0       not built none     n/a   57,065 place-ci-07e8472.rst
===== ======= ========= =============== ======= ========= ======== ===== ====== ======================

Stage placement is global placement. Cells are the placed standard cells without taps, fill and decap, with the
16 macros apart. The functional runs of the same commits are recorded in
function-07e8472.rst.
