Speed grade 900 MHz
===================

The grade lays out the function of release 1.1 again at a clk period of
1110 ps at both levels, from synthesis to sign-off, on the floorplan, pins
and bump map of release 1.1. Every figure here comes from the layouts that
the grade's make targets build from this repository (``build/g900``), and
the sign-off figures from full runs of ``wiq_tile-900`` and ``wiq_top-900``
on vectors made at 1110 ps. The release run of 1.2 (``release_1.2.rst``)
rebuilt the same final DEFs byte for byte and gave the same sign-off
figures.

Synthesis
---------

Both levels were synthesized by the frozen script with the grade's mode
files, the tile from ``rtl/`` and the top from the patched copy of release
1.1. The shorter period changed the cell counts by less than 0.3%.

===== ================= =====================
Level Release 1.1 cells Grade cells
===== ================= =====================
tile  18,317            18,280
top   9,882 (ECO 1)     9,855
===== ================= =====================

Tile
----

The tile's stages, as the flow reports them (ideal clocks up to the tree,
estimated wires up to routing, extracted wires after):

=========== ======== ======== ====== ====== ======
Stage       WNS (ps) TNS (ps) Hold   Cells  SLVT
=========== ======== ======== ====== ====== ======
1_floorplan +2.3     0        -8.5   18,280 0.0%
2_place     -103.2   -3,736.1 -8.4   20,522 0.0%
3_stitched  +59.3    0        -9.7   19,825 2.4%
4_groute    +39.9    0        -10.1  19,825 2.4%
5_cts       +27.8    0        +10.1  21,603 1.6%
6_groute    +19.4    0        +10.6  21,787 1.6%
7_route     +22.8    0        +10.4  21,787 1.6%
8_eco       +15.1    0        +10.4  21,787 0.2%
9_final     +15.1    0        +10.4  21,787 0.2%
=========== ======== ======== ====== ====== ======

The placement stage times with SLVT barred, so its -103 ps is the LVT
netlist as placed. Setup repair after stitching may use SLVT and takes the
tile to +59 ps with 2.4% SLVT. The wakeup path binds at every stage after
that, not the select path that the plan expected first. Select to grant
keeps +78.6 ps at placement and +54.2 ps on the final tile (``make
grade-classes``):

=================== ============== =========== ============== ===========
Class               Placed (ps)    LVT / SLVT  Final (ps)     LVT / SLVT
=================== ============== =========== ============== ===========
select to grant     +78.6          24 / 2      +54.2          22 / 0
wakeup              +59.3          7 / 3       +15.1          11 / 3
write port          +299.8         12 / 4      +213.7         14 / 2
age order and reset +283.6         1 / 0       +146.6         6 / 0
readout             +527.2         11 / 0      +520.6         11 / 0
allocation          +357.7         11 / 0      +280.9         13 / 0
issue               +289.7         2 / 0       +267.1         3 / 0
issue report        +113.6         2 / 0       +91.8          3 / 0
scan in             +682.9         2 / 0       +581.1         5 / 0
scan out            +553.7         3 / 0       +480.0         4 / 0
=================== ============== =========== ============== ===========

Top
---

The top was placed against the grade tile's final views, with the same
column repeaters, clamp rows and scan chains as release 1.1.

=============== ======== ======== ====== ======== =====
Stage           WNS (ps) TNS (ps) Hold   Overflow Area
=============== ======== ======== ====== ======== =====
4_place         -2.5     -5.1     +20.3  n/a      n/a
5_groute        -2.7     n/a      +6.3   11       n/a
6_cts, built    -251.0   -34,392  -9.2   n/a      2,375
6_cts           -15.1    -630.1   +10.0  n/a      2,264
7_groute        -8.2     -65.5    +10.1  12       2,366
8_route         +2.0     0        +11.4  0        2,366
9_eco           +2.9     0        +17.4  0        2,432
10_final        +2.2     0        +17.4  0        2,432
=============== ======== ======== ====== ======== =====

The overflow of 11 to 12 tracks lies in the north margin, above the vector
row, where only the north pins are, and the router clears it. The wakeup
path into the tiles binds at every stage. The flow times it against the
tile's input budget (612 ps after the tile's clock), which is stricter than
sign-off, where the tile's own view times the path to its registers.

=================== ============== =========== ============== ===========
Class               Placed (ps)    LVT / SLVT  Final (ps)     LVT / SLVT
=================== ============== =========== ============== ===========
wakeup into tiles   -2.5           1 / 7       +2.2           1 / 4
wakeup compare      +92.6          12 / 4      +43.2          15 / 1
dispatch            +43.1          14 / 0      +16.9          11 / 4
write port          +157.0         3 / 0       +244.9         3 / 0
age order           +356.1         9 / 0       +450.9         10 / 0
issue to south pins +142.1         7 / 11      +18.1          12 / 0
issue report        +417.9         14 / 3      +221.3         17 / 0
``cred_hold_q``     +135.3         2 / 12      +61.7          12 / 0
group counts        +116.2         15 / 10     +17.3          20 / 0
credit counters     +95.3          15 / 13     +24.6          22 / 0
credits out         +222.6         7 / 1       +264.0         6 / 0
register port       +3,946.5       2 / 0       +3,870.2       2 / 0
scan in             +104.3         8 / 0       +241.0         7 / 0
scan out            +235.3         5 / 10      +60.7          12 / 0
=================== ============== =========== ============== ===========

Several classes lose slack from placement to the final top and end near
15 ps, which is the SLVT recovery below giving back slack it did not need.
The dispatch and credit paths to ``cred_hold_q`` and the counters keep
+61.7 ps and more at the flow's own timing.

Fixes and their causes
----------------------

Pins. The first layouts of the grade placed the tile and top pins anew from
the grade's netlists, and the pin placer put some of them on other tracks
than release 1.1, which breaks the drop-in rule. The pin positions of
release 1.1 were written from its final DEFs into
``flow/tile/pins_release_1.1.csv`` and ``flow/top/pins_release_1.1.csv``
(``flow/pin_positions.py``), and the grade's pin stages place every pin on
its box from those tables. All 341 tile pins and 790 top pins now equal
those of release 1.1, and the pin order written from the grade's final top
equals ``doc/pin_order.rst``.

Tile budgets. The 850 MHz budgets of ``age_upper``, ``rst`` and ``rpt_*``
were estimates. The placed top of the grade reaches those pins later
(436.6, 733.3 and 682.6 ps after the tile's clock), so the budgets were set
from the measured figures with margin, to 500, 760 and 800 ps. The
constraints document derives every tile budget of the grade.

SLVT. Setup repair takes SLVT wherever a path misses on the way, and keeps
it when later repair or the clock tree give the path time back. The first
full layout of the grade therefore carried SLVT on 95 comparator cells of
the tile and on 3,110 top cells, 116 of them on the top's wakeup compare
alone, where that placed path kept +37.9 ps with every cell LVT. The ECO
stage of each level now swaps every SLVT cell whose paths keep 15 ps of
setup as LVT back to LVT, leaving clock tree cells as they are
(``flow/common/vt_recovery.tcl``, on with ``vt_recovery_margin`` in the
grade's settings). The twins share footprint and pins, so no wire moves.
On the final layouts it swapped 306 of the tile's 321 candidates and 2,592
of the top's 3,739.

=============================== ================= =================
Figure                          Before recovery   After recovery
=============================== ================= =================
tile SLVT cells                 355 (1.6%)        49 (0.2%)
tile comparator SLVT cells      95                0
top SLVT cells                  3,110 (16.9%)     1,150 (6.3%)
tile flow setup                 +22.8 ps          +15.1 ps
tile sign-off setup, SS         +30.8 ps          +23.3 ps
tile power, SS                  7.672 mW          7.655 mW
top sign-off setup, SS          +28.1 ps          +9.2 ps
top power, SS                   70.28 mW          69.79 mW
top leakage, SS                 0.592 mW          0.437 mW
top drop VDD, VDD_VEC, VSS, SS  1.78%, 1.12%,     1.66%, 1.12%,
                                1.68%             1.64%
=============================== ================= =================

The recovery took most of the top's sign-off margin. Its worst path is now
the bound of 1110 ps on ``pwr_vec_iso`` to ``iss_payload_idx[60]`` through
the clamps of the vector row (+9.2 ps, +73.8 ps before), and the worst
register path is the same bound into a group count register (+11.0 ps).
Both are positive at SS with the 35 ps uncertainty.

The before column is the first full sign-off of both grade levels, which
gave SIGNOFF PASS at both. Its top layout came from the tile without
recovery, so the top's placement differs from the final one in detail.

The top's wakeup repeaters keep 1,142 SLVT cells. ``make grade-shares``
times the placed top's wakeup paths with every SLVT cell on them swapped to
LVT. The path into the tiles then misses the budget by 36.0 ps, against
2.5 ps as placed, so the plan's condition for SLVT on the repeaters is met:

.. code-block:: text

   wakeup_lvt: 1992 SLVT cells on the wakeup paths of 4_place
   wakeup_lvt: as placed    wakeup into tiles  slack    -2.5 ps at u_tile4/wk_tag[91]
   wakeup_lvt: LVT alone    wakeup into tiles  slack   -36.0 ps at u_tile4/wk_tag[91]
   wakeup_lvt: LVT alone    wakeup compare     slack    63.3 ps at u_dispatch0.wr_src0_ready[0]$_DFF_P_/D

Vectors. Runs of one period waited for each other on the lock of the vector
folder, because every run took it exclusively to check the vectors first.
``scripts/with_vectors.sh`` now joins under a shared lock where the folder
already holds the period's vectors of the current sources.

SLVT by function
----------------

``scripts/metrics/slvt_classes.py`` on the final layouts:

======================= ============= ======================= ==============
Tile class              SLVT / cells  Top class               SLVT / cells
======================= ============= ======================= ==============
select tree             0 / 2,026     wakeup repeaters        1,142 / 2,230
wakeup bus buffer       0 / 1,721     dispatch                0 / 6,206
comparator              0 / 11,912    group logic, cred_hold  0 / 2,380
bus OR and ready merge  15 / 1,022    counts and credits      1 / 4,087
write port              0 / 2,190     issue                   0 / 619
readout                 0 / 546       register port           4 / 1,706
allocation              0 / 408       clock and scan          3 / 975
clock and scan          34 / 1,325    other                   0 / 132
other                   0 / 637
level                   49 / 21,787   level                   1,150 / 18,335
======================= ============= ======================= ==============

The tile's remaining SLVT lies on its clock tree and scan, which the
recovery leaves alone, and on the OR over the buses and the ready merge,
11 of those 15 in the compare of written tags against the buses. These are
the wakeup paths that bind the tile.

Sign-off
--------

Full runs of both configurations on the final layouts, each on vectors made
at 1110 ps (``scripts/with_vectors.sh 1110``), gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS wiq_tile-900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wiq_top-900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   pass setup/func/SS 0.023301 ns (at least 0), wk_tag[94] to g_entry[30].u_entry.src1_ready_q$_DFF_P_/D
   pass hold/func/FF 0.009812 ns (at least 0), g_entry[37].u_entry.dst_tag_q[4]$_DFF_P_/QN to g_entry[11].u_entry.dst_tag...
   pass output_setup/func/SS 0.009194 ns (at least 0), pwr_vec_iso to iss_payload_idx[60]
   pass setup/vecoff/SS 0.015716 ns (at least 0), wk_tag[72] to u_tile1/wk_tag[72]
   pass hold/func/FF 0.016702 ns (at least 0), u_dispatch2.wr_src1_tag[8]$_DFF_P_/QN to u_dispatch2.wr_src1_tag[1]$_DFF_P_/SI
   pass drop/VSS 1.6379 % (at most 1.9), 10.3 mV at input479 (169.452, 1.08)
   pass power/period/clk the workload test=workload runs clk at 1.11 ns, and the mode func signs it off at 1.11 ns

The goals ``period_clk_ns`` (1.11, at most 1.110) and ``bench_live_groups``
(16, at least 16) passed at both levels. The power check names the period
of the workload run, 1.11 ns, so the activity is that of vectors made at
1110 ps (G1). The typical runs (``--only power,ir`` with ``power_corner =
"TT"``) passed at both levels.

Release 1.1 against the grade
-----------------------------

Release 1.1 figures are from its release run (``release_1.1.rst``,
``eco1.rst``, ``signoff.csv``). That run kept only the tile's worst figures,
so the tile's figures per mode come from ``signoff run
signoff/wiq_tile.toml --only slack`` on the tile that ``make
release-defs-check`` rebuilt byte for byte equal to it. Slacks are in ps.

================================= ================== ==================
Figure                            Release 1.1        900 MHz grade
================================= ================== ==================
clk period                        1,176 ps           1,110 ps
tile setup func at SS             +36.9              +23.3
tile setup func at FF             +229.9             +188.7
tile setup shift at SS, FF        +5,346.4, +5,632.0 +5,325.0, +5,604.4
tile hold func, shift at SS       +22.2              +26.4
tile hold func, shift at FF       +7.1               +9.8
top setup func at SS              +51.1              +9.2
top setup vecoff at SS            +51.1              +15.7
top setup shift at SS             +5,286.7           +5,294.2
top setup func, vecoff at FF      +311.4             +268.5
top setup shift at FF             +5,561.7           +5,567.6
top hold every mode at SS         +43.6              +44.1
top hold every mode at FF         +16.8              +16.7
TNS, both levels                  0                  0
flat setup (SS), hold (FF)        +64.2, +5.1        +13.7, +9.8
SLVT tile, top, block             1.5%, 15.7%, 2.8%  0.2%, 6.3%, 0.8%
cell area tile, top               3,069.4, 2,440.9   3,053.0, 2,365.3
                                  um2                um2
placed cells tile, top            22,123, 18,370     21,787, 18,335
placed instances, block           195,354            192,631
power tile at SS, TT              7.40, 8.65 mW      7.66, 8.95 mW
power block at SS, TT             67.8, 78.9 mW      69.8, 81.5 mW
top drop VDD at SS, TT            1.605%, 1.503%     1.663%, 1.587%
top drop VDD_VEC at SS, TT        1.079%, 1.022%     1.116%, 1.057%
top drop VSS at SS, TT            1.699%, 1.526%     1.638%, 1.466%
tile drop at SS, TT               0.366%, 0.368%     0.383%, 0.386%
worst top plus worst tile, x1.25  2.58% (SS)         2.54% (VDD, SS)
DRC violations                    0                  0
wire length tile, top             187,908, 308,076   188,265, 315,526
                                  um                 um
================================= ================== ==================

Power rose by 3% at the block at SS, against 5.9% in frequency, and the
top's own leakage fell from 0.592 to 0.437 mW with the recovery. The top's
VSS drop came out below that of release 1.1, and VDD is now the top's
highest rail at 1.66%, inside its 1.9% share. No strap was added: the grid,
bump map and straps are those of release 1.1.

Own checks
----------

``make grade-checks`` on the final layouts and their sign-off runs:

=============================== ====== =========================================
Check                           Result Figures
=============================== ====== =========================================
flat timing                     PASS   setup +13.7 ps (func, SS), +29.2 ps
                                       (vecoff, SS); hold +9.8 ps at FF
utilization and channels        PASS   tile 51.8% at the floorplan, channels
                                       10.044 um, bands 11.88 um
SLVT share                      PASS   tile 0.2%, top 6.3%, block 0.8%
clock skew and insertion        PASS   tile 21.8 ps, top 10.7 ps at SS;
                                       insertion 145.7 and 317.6 ps
placed instances                PASS   192,631 (201,351 with taps)
drop sums at SS and TT          PASS   worst rail sum 2.54% (SS, VDD) at 1.25
                                       times; worst tile sum 1.86% (u_tile7)
UPF check and its bad inputs    PASS   6 of 6 bad inputs fail
bad off sequence                PASS   ``isobusy`` fails at the clamp check
scan shift                      PASS   4 tile chains, 11 top chains
four-state reset                PASS   both levels
four-state off and on           PASS   no unknown past the clamps, all eight
                                       banks issue again
off and on, clamps open         PASS   the testbench fails
layout checks                   PASS   tile 8 of 8, top 9 of 9, outline
                                       included (G5)
path classes, tile shares       PASS   tables above
pin order                       PASS   ``doc/pin_order.rst`` unchanged
bench period                    PASS   the grade's bench refuses the vectors of
                                       1176 ps (G6)
=============================== ====== =========================================

Hand-off
--------

``make handoff-900`` collected the hand-off with a manifest naming release
1.2 on every row, and ran the hand-off's own shift check on it in plain
OpenSTA with the kit's Liberty at SS:

.. code-block:: text

   handoff_shift_check: clock gates of the kit, unedited, from /opt/orfs/flow/platforms/asap7/lib/NLDM
   handoff_shift_check: 108 unconstrained endpoints
   handoff_shift_check: FAIL, 108 unconstrained endpoints, 4 register clock pins without a clock edge
   handoff_shift_check: clock gates edited, from build/handoff_900_shift_check/liberty
   handoff_shift_check: 0 unconstrained endpoints
   handoff_shift_check: worst setup slack into tiles 4 to 7 5298.3 ps, out of them 5679.2 ps
   handoff_shift_check: PASS, 0 unconstrained endpoints, every register clock pin reached by both clock edges

Not run or not checked
----------------------

DRC ran on the sign-off command's sample of windows (113 of the top's 561).
The grade's tile budgets were measured on the placed top with ideal clocks.
Only the wakeup share was also read on the routed top. The gate benches
drive clk at their locked 1.176 ns. No strap or grid change was tried, since
every rail met its share without one.
