Spare cells of release 1.4
==========================

Release 1.4 lays out release 1.3's netlists again at both levels with groups
of spare cells (specification, section "Spare cells for metal-only
changes"). The tile holds 16 groups and the top 14, 450 groups' worth of
cells in all: 8 x 240 + 210 = 2,130 placed cells and 274.8 um2. The figures
below come from the release run of commit ``8fd5be1`` (record "Releases"),
unless a section names another run. The tile's layout is the same as that
of ``f1513b2``, with the same final DEF.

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

The top took four attempts.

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
   Every ``clk`` register came within 35 um, but five ``reg_clk`` registers
   stayed at 35.99 to 37.50 um on the placed and final top of the release
   run of ``730b029``: the reset synchronizer beside the port's pins at
   x = 20.6 um and four registers low in the channel beside tile 0
   (74.1, 64.5 um) lie 75 um apart, so no single site reaches both.
4. The ``reg_clk`` registers (53, no other cell) kept in an inclusive region
   of the middle band. The placer keeps every other cell out of such a
   region. A region of the whole band west of tile 1 (84 by 11.9 um) pushed
   column 0's band logic out of it and drew all 53 registers to its east
   end, over the channel's mouth, where the wakeup buses of column 0 climb
   to the band. The estimated wire grew by 17% and those buses missed their
   662 ps budget at placement. A strip of 50 um by 8 rows (108 um2) that
   ends at tile 0's east edge, from the band's fifth row beside the port's
   pins, keeps the channel's mouth clear and costs nothing measurable:

   ================================== =========== ============= ==========
   Global placement, same netlist     Slack at    Wire estimate Farthest
                                      placement                 ``reg_clk``
   ================================== =========== ============= ==========
   no region (third attempt)          +29.0 ps    318,361 um    37.53 um
   region of the band west of tile 1  -14.2 ps    373,814 um    not sought
   strip of 50 um by 8 rows           +27.3 ps    311,793 um    30.05 um
   ================================== =========== ============= ==========

   The sites were searched again on the new global placement. Release 1.4's
   settings set the strip (``flow/top/settings_sp.tcl``), and releases 1.0
   to 1.3 set none, so they keep their layouts.

The fourth attempt is release 1.4's layout. Every register of the top lies
within 33.62 um of a group of its clock on the placed and final top, the
``reg_clk`` registers within 30.05 um. In this placement ``cred_hold_q``
sits in the south band under tile 1 at (146.8, 8.1) um, as in release 1.3's
placed top, not in a channel. Only group ``southw`` can come near it there,
and holding that group within 10 um of it leaves the south band's registers
near x = 105 um out of reach: the search then reaches 37.69 um at best (36.71
um with 14 um). The table keeps the 35 um rule, which the spare check
holds, and ``cred_hold_q`` lies 33.62 um from ``southe``, its nearest group
(record "Known weaknesses"). The channel groups sit where the registers
need them (``ch01`` at y = 28.6 um, ``ch12`` at 36.5 um and ``ch23`` at the
channel's top row), rather than at mid-height.

Checks
------

``make sp-spare-check-tile``, ``sp-spare-check-top`` and
``sp-spare-check-bad`` read each level's placed and final DEF pin by pin.

===== ====== ===== ======== =========================== ===================
Level Groups Cells Area     Spare flops per chain       Farthest register
===== ====== ===== ======== =========================== ===================
tile  16     240   30.8 um2 8, 8, 8, 8                  17.74 um (limit 20)
top   14     210   26.9 um2 14 (8), 12 (9), 2 (10)      33.62 um (limit 35)
===== ====== ===== ======== =========================== ===================

Every other item passes at both levels: each group has its cells in order at
its site, every gate input is on a tie of its own group, no gate output
drives anything, each flop has D on its group's TIELO, CLK on the ungated
tree of its clock, SE on ``scan_en`` and QN on exactly one SI or
``scan_out`` of its own chain, and no spare changed between the placed and
the final DEF. The self-test writes 24 edited copies of each level and sees
each fail for its own fault.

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
top setup, hold at sign-off  +41.1, +16.6  +50.7, +16.6
flat setup, hold             +38.4, +12.0  +41.8, +11.7
tile cell area               3,036.6 um2   3,076.9 um2
top cell area                2,397 um2     2,418 um2
============================ ============= =============

Mean insertion delay, in ps (``make sp-insertion``):

===== ========= ====== ====== ====== ====== ====== ======
Level Clock     SS 1.3 SS 1.4 TT 1.3 TT 1.4 FF 1.3 FF 1.4
===== ========= ====== ====== ====== ====== ====== ======
tile  clk       147.7  146.6  108.8  108.4  87.1   86.9
top   clk       291.1  298.9  218.7  222.5  177.2  179.3
top   reg_clk   81.4   69.9   60.2   51.4   48.2   41.1
===== ========= ====== ====== ====== ====== ====== ======

The top's final DEF holds 69 clock tree buffers against release 1.3's 67,
and the mean arrival at the top's ``clk`` registers is 7.8 ps later at SS,
since 26 more sinks sit in the south row's channels and the south band. The
tiles' registers lie 4.4 ps after that mean at SS and 2.4 ps after it at
FF. The ``reg_clk`` registers, now in one strip, are reached 11.5 ps
earlier.

Power
-----

Power at SS from the sign-off runs, in mW (``make sp-spare-power``). The
spares' own power is the sum of their instances, almost all of it the flops'
clock pins. Their share of each clock tree shares each tree buffer's power
among the clock pins below it. The pro-rata share over all sinks is lower
(0.005 mW in the tile), because most sinks sit behind idle clock gates.
The split reads the release run of ``8fd5be1`` against release 1.3's
sign-off runs made beside it in the same build folder.

============================ ======== ======== ===============
Workload, level              Change   Spares'  Tree share of
                                      own      the spares
============================ ======== ======== ===============
workload, tile               +0.0844  0.0307   0.0187
workload, top's own logic    -0.0105  0.0258   0.0110
workload, block              +0.6645  0.2714   0.1606
workload_busy, tile          +0.0538  0.0305   0.0187
workload_busy, block         +0.4191  0.2698   0.1606
============================ ======== ======== ===============

The rest of the block's change on ``workload``, 0.233 mW, comes from laying
the same netlists out again, among it 1,681 BUFx2 repair buffers in the
tile against release 1.3's 1,461. The top's own logic draws 0.011 mW less
than in release 1.3 in spite of its spares. Against the goals of release
1.3 plus 4%:

================== =========== =========== ==========
Configuration      Release 1.3 Release 1.4 Goal at SS
================== =========== =========== ==========
wiq_tile-sp        2.562       2.646       2.665
wiq_top-sp         28.530      29.194      29.67
wiq_tile-sp-busy   5.891       5.944       6.127
wiq_top-sp-busy    55.144      55.563      57.35
================== =========== =========== ==========

At TT the tile draws 2.819 mW and the block 31.95 mW on ``workload``.
