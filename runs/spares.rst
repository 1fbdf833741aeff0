Spare cells of release 1.4
==========================

Release 1.4 lays out release 1.3's netlists again at both levels with groups
of spare cells (specification, section "Spare cells for metal-only
changes"). The tile holds 16 groups and the top 14, 450 groups' worth of
cells in all: 8 x 240 + 210 = 2,130 placed cells and 274.8 um2. The figures
below come from the layouts of commit ``f1513b2`` and their sign-off runs
without the release bars, which the release run repeats (record
"Releases").

.. image:: wiq_tile_sp_spares.png
   :width: 45%

.. image:: wiq_top_sp_spares.png
   :width: 100%

The pictures are drawn by ``make sp-pictures`` from the final DEFs: spare
cells in red with a yellow frame, registers in blue, the other cells in
grey, and the tiles at the top as dark blocks. Fill and taps are left out.

Placement
---------

The tile's grid was taken from the registers of release 1.3's placed tile
and placed after the first global placement. The stitcher then put 8 spare
flops on each chain (556, 555, 555 and 555). On release 1.4's placed and
final tile the farthest register lies 17.74 um from a group, against 20 um.

The top took three attempts.

1. Sites from the plan's description, on release 1.3's placed top: the
   channel groups at mid-height and the two south groups under the
   registers of each half. The farthest ``clk`` register lay 44.2 um from a
   group and the farthest ``reg_clk`` register 51.6 um. In that layout
   ``u_group_alloc.cred_hold_q`` sits in the south band at (146.1, 8.1) um,
   not in the channel between tiles 1 and 2.
2. Sites searched by ``scripts/spare_sites.py`` within the same ranges, on
   the same registers: 34.7 um for ``clk``, but 43.5 um for ``reg_clk``.
   Those registers span from the reset synchronizer at x = 19.5 um to four
   registers low in the channel between tiles 0 and 1 (74.5, 54 um), and no
   site lies within 35 um of all of them (43.3 um at best). Keeping them in
   a box of the middle band brought them within 29.7 um, but cost the top
   its timing and routes. The spares also went in before stitching, and the
   incremental placement that follows moved the registers so far that on
   release 1.4's placed top a ``clk`` register lay 78.3 um from a group.

   ================================== ============ ============ ========
   Trial, same table                  Slack after  Slack at     Overflow
                                      the tree     global route
   ================================== ============ ============ ========
   release 1.3, no spares             +9.5 ps      +5.6 ps      10
   ``reg_clk`` kept in x 24 to 72 um  -3.8 ps      -29.0 ps     508
   ``reg_clk`` kept in x 10 to 90 um  -23.6 ps     -8.2 ps      99
   no box                             +14.8 ps     +20.7 ps     11
   ================================== ============ ============ ========

   In the first box run, 175 of the 200 congested cells that global route
   reported lay in the middle band over tile 0, where the box packed the
   register port into column 0's dispatch logic. The box was dropped.
3. The spares now go in after the top's last global placement, when the
   chains are stitched, and their flops are spliced into chains 8 to 10
   where they lengthen them least. The sites are searched on the registers
   of that placement (``4_place_global.def``), which the table does not
   change, so that the registers move only by legalization, at most 6 um.
   The search keeps group ``mid1a`` within 8 um of ``cred_hold_q``.

The third attempt is release 1.4's layout. Every ``clk`` register lies
within 34.9 um of a group in the table's placement, and within 35 um on the
placed and final top. Five ``reg_clk`` registers stay out of reach, at
35.99 to 37.50 um, and the spare check fails on them (record "Known
weaknesses"). ``cred_hold_q`` sits in the middle band over tile 1 at
(132.5, 85.7) um, and group ``mid1a`` lies 8.51 um from it. The channel
groups sit where the registers need them (``ch01`` at y = 28.6 um,
``ch12`` at 44.0 um and ``ch23`` at the channel's top row), rather than at
mid-height.

Checks
------

``make sp-spare-check-tile``, ``sp-spare-check-top`` and
``sp-spare-check-bad`` read each level's placed and final DEF pin by pin.

===== ====== ===== ======== =========================== ======================================
Level Groups Cells Area     Spare flops per chain       Farthest register
===== ====== ===== ======== =========================== ======================================
tile  16     240   30.8 um2 8, 8, 8, 8                  17.74 um (limit 20)
top   14     210   26.9 um2 14 (8), 12 (9), 2 (10)      37.50 um, ``reg_clk`` (limit 35), FAIL
===== ====== ===== ======== =========================== ======================================

Every other item passes at both levels: each group has its cells in order at
its site, every gate input is on a tie of its own group, no gate output
drives anything, each flop has D on its group's TIELO, CLK on the ungated
tree of its clock, SE on ``scan_en`` and QN on exactly one SI or
``scan_out`` of its own chain, and no spare changed between the placed and
the final DEF. The self-test writes 24 edited copies of each level and sees
each fail for its own fault. At the top the clean input already fails the
distance, so each copy must add its own fault, and the moved group must
leave more registers out of reach (163 against 5).

The first tile had power recovery downsize an inverter of the ``scan_en``
tree, which drives 31 clock gates' SE pins, from INVx5 to INVx2. Recovery
runs with ``scan_en`` held by case analysis, so it saw no slew there, and the
sign-off command found 29 SE pins at up to 0.332 ns against 0.32 ns. Release
1.4's settings keep recovery off that tree (83 cells in the tile), and the
tile was laid out again.

Timing and clocks
-----------------

============================ ============= =============
Figure                       Release 1.3   Release 1.4
============================ ============= =============
tile setup, hold at sign-off +34.2, +11.5  +30.3, +11.7
top setup, hold at sign-off  +41.1, +16.6  +39.5, +16.0
tile cell area               3,036.6 um2   3,076.9 um2
top cell area                2,397 um2     2,488 um2
============================ ============= =============

Mean insertion delay, in ps (``make sp-insertion``):

===== ========= ====== ====== ====== ====== ====== ======
Level Clock     SS 1.3 SS 1.4 TT 1.3 TT 1.4 FF 1.3 FF 1.4
===== ========= ====== ====== ====== ====== ====== ======
tile  clk       147.7  146.6  108.8  108.4  87.1   86.9
top   clk       291.1  312.7  218.7  231.5  177.2  185.5
top   reg_clk   81.4   75.0   60.2   55.1   48.2   43.8
===== ========= ====== ====== ====== ====== ====== ======

The top's ``clk`` tree grew from 64 to 88 buffers, since 26 of its sinks now
sit in the south row's channels and the south band, away from the middle
band, and its mean arrival is 21.6 ps later at SS. The tiles' registers lie
0.7 ps before that mean at SS and 2.2 ps after it at FF.

Power
-----

Power at SS from the sign-off runs, in mW (``make sp-spare-power``). The
spares' own power is the sum of their instances, almost all of it the flops'
clock pins. Their share of each clock tree shares each tree buffer's power
among the clock pins below it. The pro-rata share over all sinks is lower
(0.005 mW in the tile), because most sinks sit behind idle clock gates.

============================ ======== ======== ===============
Workload, level              Change   Spares'  Tree share of
                                      own      the spares
============================ ======== ======== ===============
workload, tile               +0.0844  0.0307   0.0187
workload, top's own logic    +0.0138  0.0260   0.0111
workload, block              +0.6888  0.2716   0.1607
workload_busy, tile          +0.0538  0.0305   0.0187
workload_busy, block         +0.4399  0.2700   0.1607
============================ ======== ======== ===============

The rest of the block's change on ``workload``, 0.257 mW, comes from laying
the same netlists out again, among it 1,681 BUFx2 repair buffers in the tile
against release 1.3's 1,461. Against the goals of release 1.3 plus 4%:

================== =========== =========== ==========
Configuration      Release 1.3 Release 1.4 Goal at SS
================== =========== =========== ==========
wiq_tile-sp        2.562       2.646       2.665
wiq_top-sp         28.530      29.219      29.67
wiq_tile-sp-busy   5.891       5.944       6.127
wiq_top-sp-busy    55.144      55.584      57.35
================== =========== =========== ==========

At TT the tile draws 2.819 mW and the block 31.98 mW on ``workload``.
