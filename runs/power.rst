Power recovery at 850 MHz
=========================

Release 1.3 keeps the function, ports, floorplan and clk period (1176 ps)
of release 1.1 and lays both levels out again for at least 10% less block
power at SS on the full-issue workload. The tile must come down from
7.40 mW to at most 6.55 mW and the block from 67.79 mW to at most 61.0 mW
(Whirligig-IQ specification, "Power recovery at 850 MHz"). Each lever is
chosen and sized from a breakdown of each level's power by function class,
and the breakdown is repeated after each lever. This record gives the
method, the breakdown of release 1.1, each lever with its breakdown, the
gated share, and release 1.3 against release 1.1.

Release 1.3 draws 28.53 mW at SS (tile 2.562 mW), 57.9% less than release
1.1, with both levels signed off with the release bars in its release run
of ``eafcf0a``.

Method
------

The power check of the sign-off command runs the full-issue workload
(``test=workload``) on the netlist of the layout it signs off, with stimulus
vectors made at 1176 ps, annotates the activity on every pin and writes the
internal, switching, leakage and total power of every instance to
``power/instances.tsv`` of the run folder. ``scripts/metrics/power_classes.py``
reads that table with the run's ``layout/final.def`` and ``report.json``,
puts every standard cell in a class with the rules of the SLVT report
(``scripts/metrics/slvt_classes.py``, which it imports) and sums each class.
At the top, the tiles' macro power from ``report.json`` is added as its own
row, so the table ends with the block total.

The script fails, with a line that says why, in each of these cases:

* The sum of the classes (and the tiles, at the top) is more than 2% from
  the run's ``power_mw``.
* An instance of ``instances.tsv`` is not in the layout, a standard cell of
  the layout is not in ``instances.tsv``, or an instance has another cell in
  the two.
* A line of ``instances.tsv`` or ``report.json`` cannot be parsed, or an
  input is missing.

Note that the switching power of a net is booked on the cell that drives
it. A class therefore carries the wires and the input pins that its cells
drive, so the wakeup bus buffers carry the bus wires and the comparators'
tag inputs.

You run it on both levels with ``make power-classes``. The variables
``POWER_TILE`` and ``POWER_TOP`` name the sign-off run folders,
``POWER_TILE_LEF`` the tile's abstract, and ``POWER_OUT`` the folder for the
JSON tables (``build/power_classes`` by default). ``POWER_TOP`` defaults to
``build/signoff_top``, the top of release 1.0, so for release 1.1 you name the
ECO top's run::

    make power-classes POWER_TOP=build/signoff_eco1 POWER_TILE_LEF=build/top/tile/wiq_tile.lef
    make power-classes POWER_TILE=build/signoff_tile_tt POWER_TOP=build/signoff_eco1_tt \
      POWER_TILE_LEF=build/top/tile/wiq_tile.lef POWER_OUT=build/power_classes/tt

The tile takes about 15 s and the top about 20 s, most of it in reading and
tracing the DEF. ``make power-classes-bad`` runs the self-test of each level.
It first checks that the good inputs pass, then feeds bad copies and passes
only when every one of them fails.

Classes of the gated tile
-------------------------

The tile of release 1.3 gates each slice's copy of the tag buses with 120
two-input gates driven by the slice enable. The classification now puts
these in the wakeup bus buffers, under two part rows.

================ ===================================================================
Part row         Cells
================ ===================================================================
slice gates      two-input gates taking a ``wk_tag`` bit through buffers and a cone
                 of ``valid_q`` and ``src*_ready_q`` flops, and the buffers after
                 them that feed only comparators
slice enables    cells of that cone that feed only slice gates
================ ===================================================================

A slice gate adds no gate level to the compare behind it, because it takes
the place of the last bus buffer, so the comparators keep their class.
Cells that the enable cone shares with other logic (the inverters of
``valid_q`` that allocation also reads) keep their own class. On the
synthesized gated tile the rule finds the 600 gates, the 600 inverters
after them and 56 enable cells. On its first placed layout it finds 606
gates and on its first final layout 607, the 600 of the RTL and a few
copies that timing repair split off, with every buffer behind them.

On release 1.1 the SLVT report is byte-identical before and after this
change, for the final DEFs of the tile and the ECO top, the tile's
synthesized netlist and the final DEF of the 900 MHz tile.

Release 1.1
-----------

The runs are those of ``make -j2 signoff THREADS=8`` in a fresh clone of
``2ea2e9f`` (record "Release 1.2", section "Every configuration"), read
from that clone's build folder, called ``FULL`` below. The tile
and the ECO top were signed off at SS, and their typical runs (``--only
power,ir`` with ``power_corner = "TT"``) repeat the power check at TT on the
same layouts. Every run holds ``power/instances.tsv`` and its power check
passed with 100% of the pins annotated.

The sums agree with the sign-off totals to better than 0.001% in all four
runs, because the table and the total come from the same check:

===== ====== ============ ============= =========
Level Corner Sum of rows  ``power_mw``  Apart
===== ====== ============ ============= =========
tile  SS     7.403 mW     7.403 mW      0.000%
tile  TT     8.653 mW     8.653 mW      0.000%
top   SS     67.793 mW    67.793 mW     0.000%
top   TT     78.851 mW    78.851 mW     0.000%
===== ====== ============ ============= =========

Tile at SS, in mW:

============================== ====== ======== ========= ======= ===== ======
Class                           Cells Internal Switching Leakage Total  Share
============================== ====== ======== ========= ======= ===== ======
select tree                     2,015    0.054     0.018   0.024 0.096   1.3%
wakeup bus buffer               2,015    0.521     2.649   0.024 3.194  43.1%
comparator                     11,973    1.760     0.583   0.079 2.422  32.7%
bus OR and ready merge          1,114    0.162     0.038   0.019 0.219   3.0%
of it, written tags' compare      335    0.089     0.036   0.004 0.129   1.7%
write port                      2,161    0.428     0.249   0.052 0.730   9.9%
readout                           542    0.052     0.032   0.006 0.090   1.2%
allocation                        410    0.077     0.007   0.005 0.089   1.2%
clock and scan                  1,390    0.198     0.208   0.039 0.445   6.0%
other                             503    0.107     0.000   0.012 0.119   1.6%
tile total                     22,123    3.359     3.784   0.259 7.403 100.0%
============================== ====== ======== ========= ======= ===== ======

Tile at TT, in mW:

============================== ====== ======== ========= ======= ===== ======
Class                           Cells Internal Switching Leakage Total  Share
============================== ====== ======== ========= ======= ===== ======
select tree                     2,015    0.064     0.024   0.002 0.090   1.0%
wakeup bus buffer               2,015    0.636     3.366   0.002 4.004  46.3%
comparator                     11,973    1.867     0.763   0.008 2.638  30.5%
bus OR and ready merge          1,114    0.182     0.049   0.003 0.233   2.7%
of it, written tags' compare      335    0.096     0.046   0.000 0.143   1.7%
write port                      2,161    0.525     0.319   0.006 0.850   9.8%
readout                           542    0.058     0.040   0.001 0.099   1.1%
allocation                        410    0.092     0.009   0.001 0.102   1.2%
clock and scan                  1,390    0.232     0.269   0.005 0.506   5.8%
other                             503    0.130     0.000   0.001 0.131   1.5%
tile total                     22,123    3.786     4.840   0.028 8.653 100.0%
============================== ====== ======== ========= ======= ===== ======

At the top the share is that of the block:

========================= ====== ======== ========= ======= ====== ======
Top at SS, in mW           Cells Internal Switching Leakage  Total  Share
========================= ====== ======== ========= ======= ====== ======
wakeup repeaters           2,262    1.606     1.608   0.276  3.490   5.1%
dispatch                   5,932    1.390     0.890   0.067  2.347   3.5%
group logic and cred_hold  2,450    0.151     0.033   0.083  0.268   0.4%
counts and credits         4,066    0.475     0.034   0.094  0.603   0.9%
issue                        734    0.285     0.301   0.049  0.635   0.9%
register port              1,722    0.333     0.014   0.028  0.374   0.6%
clock and scan             1,070    0.344     0.471   0.027  0.842   1.2%
other                        134    0.008     0.000   0.004  0.012   0.0%
top's own logic           18,370    4.593     3.350   0.629  8.572  12.6%
eight tiles                    8                            59.222  87.4%
block total                                                 67.793 100.0%
========================= ====== ======== ========= ======= ====== ======

========================= ====== ======== ========= ======= ====== ======
Top at TT, in mW           Cells Internal Switching Leakage  Total  Share
========================= ====== ======== ========= ======= ====== ======
wakeup repeaters           2,262    1.774     2.021   0.045  3.840   4.9%
dispatch                   5,932    1.606     1.145   0.008  2.760   3.5%
group logic and cred_hold  2,450    0.181     0.043   0.008  0.231   0.3%
counts and credits         4,066    0.567     0.044   0.013  0.623   0.8%
issue                        734    0.328     0.374   0.007  0.709   0.9%
register port              1,722    0.402     0.017   0.003  0.422   0.5%
clock and scan             1,070    0.420     0.605   0.003  1.027   1.3%
other                        134    0.009     0.000   0.000  0.010   0.0%
top's own logic           18,370    5.287     4.249   0.088  9.624  12.2%
eight tiles                    8                            69.228  87.8%
block total                                                 78.851 100.0%
========================= ====== ======== ========= ======= ====== ======

Where the levers should act
---------------------------

The block must lose 6.79 mW at SS, and each tile 0.85 mW (11.5% of its
power) if the top's own logic stays as it is. The table points at these
classes, largest first, with their share of the block at SS:

#. The tile's wakeup bus buffers, 3.19 mW a tile and 25.6 mW (37.7%) of the
   block. Of it, 2.65 mW is switching on the bus wires and the comparators'
   tag inputs, which entry-slice gating stops in every gated slice and which
   the replanned buffer trees shorten.
#. The tile's comparators, 2.42 mW a tile and 19.4 mW (28.6%) of the block,
   1.76 mW of it internal. Their inputs stop toggling in a gated slice.
#. The tile's write port, 0.73 mW a tile and 5.8 mW (8.6%) of the block.
   It stays ungated, so only downsizing reaches it.
#. The tile's clock and scan, 0.45 mW a tile and 3.6 mW (5.3%) of the
   block, which the clock tree lever serves.
#. The top's wakeup repeaters, 3.49 mW (5.1%), which are 41% of the top's
   own logic and 0.28 mW of its 0.63 mW leakage. The SLVT report counts
   1,638 of the 2,262 as SLVT, so SLVT back to LVT and sizing for the 35%
   arrival both apply.
#. The top's dispatch, 2.35 mW (3.5%), and its clock and scan, 0.84 mW
   (1.2%).

Every other class is under 1% of the block. The wakeup bus buffers and the
comparators together hold 5.62 mW (76%) of each tile, so the tile's target
needs about 15% of that pair at SS.

Levers of the tile
------------------

Each lever was laid out from synthesis to the final layout in a folder of
its own, and its power taken from the sign-off command's power check on
that layout (``signoff run signoff/wiq_tile_lp.toml --only power -D
tile_layout=FOLDER``). The power check cannot run before routing, since it
extracts the routed wires, so each lever was judged on the whole layout,
with its timing read at placement, at global route and after the tree.
All runs use the vectors of 1176 ps, and the activity comes from the
``workload`` run of each layout's own netlist.

``make lp-levers`` lays out every lever run again from committed files:
trial settings in ``flow/levers/`` take back the levers after the one
under test, each run goes to ``build/lp/levers/``, and each is split by
class with ``scripts/metrics/power_classes.py``. The tables below come
from that target on the inputs of commit ``eafcf0a``. The tile's runs gave
the power of its first lever runs to the last digit shown.

Gating. The gated RTL, laid out with the settings of release 1.1 (pins
from release 1.1's table, no recovery), drew 2.693 mW against 7.403 mW. The
bus buffers' switching fell from 2.649 to 0.233 mW and the comparators from
2.422 to 0.458 mW. ``make lp-gated-share`` counts every
slice-cycle of all eight tiles as gated (56,800 of 56,800 on the RTL),
because the workload dispatches its ops with both sources ready or woken in
the write cycle, so no entry ever waits. What the bus still switches is
the tree from the pins to the slice gates and the write port's comparators,
which stay ungated. The comparators' leakage rose from 0.079 to 0.147 mW,
since their inputs now rest at zero, which the kit's leakage tables price
higher than the toggling mix.

Recovery. With downsizing and SLVT back to LVT in the ECO stage, both
under a 30 ps margin, the tile drew 2.663 mW. The repair changed the
cells on 3,196 nets, which were routed again, and swapped 137 of the 196
SLVT cells back.
The gain is small because the comparators and bus buffers left to size no
longer switch.

Clock tree. After recovery the clock was the largest thing the tile still
switched: 0.431 mW in 208 tree buffers and 0.793 mW of internal power in
the flops' clock pins, against 0.767 mW in the write port and 0.461 mW in
the comparators. Leaf clusters of up to 50 registers within 70 um took the tree to
165 buffers, and the tile to 2.562 mW, with the class of clock and scan
from 0.524 to 0.420 mW. The tree was tried on the placed tile first, with
clusters of 30, 40, 50 and 64 registers: 64 saved about 5% more buffer
power than 50 but raised the skew from 16 to 22 ps of the 25 ps the tree may
spend, so 50 was taken.

Bus trees. Each wakeup bit now drives five slice gates and the write
port's comparators from its port buffer, placed by the timing-driven placer
beside the write port's compare in the middle of the entry stacks. Moving
the gates toward the pins would shorten only the ungated wire to the gates,
while the write port's comparators keep the bus in the middle, so no
further lever was laid out. The class holds 0.305 mW, 0.220 of it
switching.

=============================== ======== ======== ======== ========
Tile at SS, total mW            1.1      gating   recovery clock
=============================== ======== ======== ======== ========
select tree                     0.096    0.098    0.097    0.098
wakeup bus buffer               3.194    0.343    0.296    0.305
comparator                      2.422    0.458    0.461    0.460
bus OR and ready merge          0.219    0.219    0.217    0.220
write port                      0.730    0.758    0.767    0.757
readout                         0.090    0.091    0.091    0.091
allocation                      0.089    0.089    0.089    0.090
clock and scan                  0.445    0.519    0.524    0.420
other                           0.119    0.119    0.120    0.121
tile total                      7.403    2.693    2.663    2.562
setup at SS (flow, final)       +26.1 ps +37.3 ps +23.1 ps +22.5 ps
cells                           22,123   21,959   22,189   22,059
=============================== ======== ======== ======== ========

The final tile is the last column. Its sign-off run (``wiq_tile-lp``)
gave **SIGNOFF PASS** with 2.562 mW, setup +34.2 ps and hold +11.5 ps.

Levers of the top
-----------------

The top's lever runs place the final gated tile, so the eight tiles draw
8 x 2.562 = 20.494 mW in each, and only the top's own logic differs. Each
was laid out from ECO 1's synthesis of the top to the final layout, and its
power taken by the power check of ``wiq_top-lp`` from a project root whose
``build/lp/top`` is the run's layout (``scripts/lever_top_power.sh``).

Laid out again. With no lever, the top laid out again from synthesis on
the gated tile drew 8.961 mW of its own, 0.389 mW more than the ECO top of
release 1.1 (8.572 mW), which ECO 1 made on the top of release 1.0. The
wakeup repeaters grew from 3.490 to 3.778 mW and the leakage from 0.629
to 0.679 mW. The gating changes no pin of the tile and no path into it, so
this is the spread between two layouts of the same netlist, and the levers
below are read against this run.

Recovery. Downsizing and SLVT back to LVT in the ECO stage under a 30 ps
margin took the top's own logic to 8.365 mW. The downsizing was taken back
by the repair itself, as it left paths under the margin, so no cell changed
its size and the cell area stayed at 2,554.3 um2. The swap put 2,477 of the
3,138 SLVT cells back to LVT, and every saving is leakage and the internal
power of the swapped cells: leakage fell from 0.679 to 0.422 mW, 0.145 mW
of it in the wakeup repeaters, whose class fell from 3.778 to 3.372 mW.

Clock tree. Leaf clusters of up to 50 registers within 70 um, as in the
tile, took clock and scan from 0.830 to 0.702 mW, and the top to
8.036 mW. The run also came out with 514 fewer cells (17,933), of which
216 on the dispatch paths and 101 in the wakeup repeaters, as timing
repair after the tree had less to mend. This is release 1.3's top.

Repeaters. The wakeup repeaters were sized for what the path needs. With
BUFx2 in place of each column's BUFx4f, the placed top kept 28.2 ps of
the wakeup budget, against 24.1 ps, and the repeaters' class fell to
3.140 mW. Laid out to the end, though, that top had 913 more cells, 468 of
them on the dispatch paths, and drew 8.157 mW, 0.121 mW more. It kept
+18.1 ps at the flow's final timing against +29.0 ps, and +46.5 ps at
sign-off against +41.1 ps, so neither top comes near the +20 ps floor and
power decides. The BUFx4f of release 1.1 therefore stays. The trunk's own buffers are the flow's repair on the
35% budget and were not sized apart.

========================= ======== ======== ======== ======== ========
Top at SS, total mW       1.1      again    recovery clock    BUFx2
========================= ======== ======== ======== ======== ========
wakeup repeaters          3.490    3.778    3.372    3.240    3.140
dispatch                  2.347    2.463    2.404    2.322    2.502
group logic and cred_hold 0.268    0.280    0.266    0.262    0.261
counts and credits        0.603    0.592    0.560    0.565    0.565
issue                     0.635    0.624    0.547    0.562    0.590
register port             0.374    0.377    0.374    0.371    0.376
clock and scan            0.842    0.834    0.830    0.702    0.711
other                     0.012    0.014    0.012    0.012    0.011
top's own logic           8.572    8.961    8.365    8.036    8.157
of it leakage             0.629    0.679    0.422    0.376    0.425
cells                     18,370   18,447   18,447   17,933   18,846
setup at SS (flow, final) +18.5 ps +25.8 ps +26.2 ps +29.0 ps +18.1 ps
eight tiles               59.222   20.494   20.494   20.494   20.494
block total               67.793   29.455   28.858   28.530   28.651
========================= ======== ======== ======== ======== ========

The column "clock" is release 1.3's top. The column "BUFx2" is the lever
that was not taken; its layout was the first candidate of release 1.3 and
passed sign-off with 28.651 mW and +46.5 ps of setup.

Release 1.1 against release 1.3
-------------------------------

Release 1.3's figures come from its release run in a fresh clone of
``eafcf0a`` (record "Releases", section "Release 1.3"): both sign-off runs
with the release bars, their typical runs, and ``make lp-checks``. Release
1.1's come from its release run of ``525f362`` and the records "Release
1.1", "ECO 1" and "Project measurements", except its tile's slack per mode,
read by ``signoff run signoff/wiq_tile.toml --only timing`` on the tile
that ``make release-defs-check`` rebuilt to its release DEF. Slack is in
ps, the worst of its mode at that corner.

=================================== ====================== ======================
Figure                              Release 1.1            Release 1.3
=================================== ====================== ======================
block power at SS, TT               67.793, 78.851 mW      **28.530**, 31.207 mW
tile power at SS, TT                7.403, 8.653 mW        **2.562**, 2.726 mW
top's own logic at SS, TT           8.572, 9.624 mW        8.036, 9.402 mW
tile setup func at SS, FF           +36.9, +229.9          +34.2, +230.4
tile setup shift at SS, FF          +5,346.4, +5,632.0     +5,184.8, +5,539.4
tile hold func and shift at SS, FF  +22.2, +7.1            +31.4, +11.5
top setup func at SS, FF            +51.1, +311.4          +41.1, +296.4
top setup vecoff at SS, FF          +51.1, +311.4          +41.1, +296.4
top setup shift at SS, FF           +5,286.7, +5,561.7     +5,296.1, +5,573.0
top hold, every mode, at SS, FF     +43.6, +16.8           +39.3, +16.6
flat setup at SS, hold at FF        +64.2, +5.1            +38.4, +12.0
SLVT share: tile, top, block        1.5%, 15.7%, 2.8%      0.8%, 3.0%, 1.0%
cell area: tile, top                3,069.4, 2,440.9 um2   3,036.6, 2,397.5 um2
placed instances: tile, top, block  22,123, 18,370,        22,059, 17,933,
                                    195,354                194,405
wire length: tile, top              187,908, 308,076 um    174,493, 311,544 um
drop at SS: VDD, VDD_VEC, VSS (top) 1.60%, 1.08%, 1.70%    1.34%, 0.37%, 1.24%
drop at TT: VDD, VDD_VEC, VSS (top) 1.50%, 1.02%, 1.53%    1.21%, 0.32%, 1.13%
tile's own drop at SS, TT           0.366%, 0.368%         0.324%, 0.329%
bump-to-cell sum at 1.25x, SS       2.58%                  2.08% (VDD)
worst tile sum at 1.25x, SS         1.81%                  0.87% (VDD_VEC)
insertion, top registers SS/TT/FF   327 / 245 / 199 ps     291 / 219 / 177 ps
insertion, inside the tile          158 / 117 / 93 ps      148 / 109 / 87 ps
skew at SS: top, tile               16, 23 ps              14, 19 ps
DRC: router, sign-off               0, 0                   0, 0
=================================== ====================== ======================

The block draws 57.9% less than release 1.1 at SS and 60.4% less at TT. Of
the 39.26 mW saved at SS, the eight tiles give 38.73 mW and the top's own
logic 0.54 mW. The setup floor of +20 ps holds at every level and flat
(tile +34.2 ps, top +41.1 ps, flat +38.4 ps). The top and flat setup fell
because the recovery spends slack above its 30 ps margin, and flat hold at
FF rose from +5.1 to +12.0 ps.

Scaled drop
~~~~~~~~~~~

Each rail's drop is scaled by that rail's own power ratio to release 1.1's
workload power (``eco/release_1.1_power.json``): VDD by 2.088, VDD_VEC by
2.890 and VSS by 2.376 at SS, and the tile's own drop by the tile's ratio,
2.890. At TT the ratios are 2.179, 3.175, 2.527 and 3.175. The estimate
at 1.25 times, in %:

============================ ========== ========== ==========
Estimate at 1.25x, SS / TT   VDD        VDD_VEC    VSS
============================ ========== ========== ==========
worst tile sum (held)        2.00/2.07  2.52/2.58  2.18/2.23
bump-to-cell bound (printed) 4.66/4.61  2.52/2.58  4.76/4.75
============================ ========== ========== ==========

The per-tile sums, the top's drop at each tile's supply pins plus the
tile's own worst, stay under 3% and are held by ``make drop``. The bound
adds the worst top point anywhere, and on VDD and VSS that point is an
input buffer of the top's own logic (``input411``, ``input479``), whose
power did not change. Scaling it by the whole rail's ratio puts the top's
part at 2.79% on VDD and 2.95% on VSS at the power of release 1.1, where
release 1.1's own worst top points, on the same grid and bumps at that
power, dropped 1.60% and 1.70%. The bound is therefore printed and not
held, and it stays open: no run measures the drop of release 1.3's layout
at release 1.1's power.

Breakdown of release 1.3 at TT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ====== ======== ========= ======= =====
Tile at TT, in mW               Cells Internal Switching Leakage Total
============================== ====== ======== ========= ======= =====
select tree                     2,007    0.065     0.024   0.002 0.091
wakeup bus buffer               2,452    0.066     0.279   0.003 0.349
comparator                     11,533    0.249     0.102   0.015 0.366
bus OR and ready merge            956    0.191     0.048   0.001 0.240
write port                      2,170    0.538     0.333   0.006 0.877
readout                           543    0.059     0.041   0.001 0.100
allocation                        448    0.093     0.010   0.001 0.104
clock and scan                  1,370    0.171     0.288   0.006 0.465
other                             580    0.131     0.000   0.001 0.133
tile total                     22,059    1.563     1.126   0.036 2.726
============================== ====== ======== ========= ======= =====

========================= ====== ======== ========= ======= ======
Top at TT, in mW           Cells Internal Switching Leakage  Total
========================= ====== ======== ========= ======= ======
wakeup repeaters           2,260    1.683     2.103   0.021  3.807
dispatch                   5,829    1.609     1.146   0.005  2.761
group logic and cred_hold  2,374    0.185     0.045   0.007  0.236
counts and credits         4,062    0.569     0.045   0.006  0.620
issue                        695    0.302     0.374   0.002  0.678
register port              1,746    0.403     0.017   0.003  0.423
clock and scan               825    0.274     0.592   0.002  0.867
other                        142    0.010     0.000   0.000  0.010
top's own logic           17,933    5.036     4.321   0.045  9.402
eight tiles                    8                            21.804
block total                                                 31.207
========================= ====== ======== ========= ======= ======

Failures and open points
------------------------

The self-test on the runs above failed each bad case as it must::

    make power-classes-bad POWER_TILE=$FULL/signoff_tile POWER_TOP=$FULL/signoff_eco1 \
      POWER_TILE_LEF=$FULL/top/tile/wiq_tile.lef POWER_OUT=build/pb/selftest

The lines of the tile are:

.. code-block:: text

   metrics-power-classes: self-test: instances.tsv cut in a line FAILS as it must: FAIL: build/pb/selftest/bad/tile/cut_in_line.tsv:62284: 1 fields of 6
   metrics-power-classes: self-test: instances.tsv cut after half its lines FAILS as it must: FAIL: 37080 cells of $FULL/signoff_tile/layout/final.def are not in build/pb/selftest/bad/tile/cut_at_line.tsv, such as FILLER_58_374
   metrics-power-classes: self-test: instances.tsv of $FULL/signoff_eco1 FAILS as it must: FAIL: 242223 instances of $FULL/signoff_eco1/power/instances.tsv are not in $FULL/signoff_tile/layout/final.def, such as FILLER_0_1037
   metrics-power-classes: self-test: instances.tsv giving u_select.grant_valid_q$_SDFF_PP0_ the cell XSDFHx1_ASAP7_75t_L FAILS as it must: FAIL: 1 instances of build/pb/selftest/bad/tile/other_cell.tsv have another cell than in $FULL/signoff_tile/layout/final.def, such as u_select.grant_valid_q$_SDFF_PP0_ (XSDFHx1_ASAP7_75t_L, SDFHx1_ASAP7_75t_L in the layout)
   metrics-power-classes: self-test: report.json with power_mw times 1.03 FAILS as it must: FAIL: the classes sum to 7.4027 mW, -2.91% from the sign-off power_mw 7.6248 mW of wiq_tile (at most 2%)
   metrics-power-classes: self-test: instances.tsv missing FAILS as it must: FAIL: missing input build/pb/selftest/bad/tile/instances.tsv

The top failed the same cases, with the sum 67.7931 mW 2.91% from a
raised ``power_mw`` of 69.8269 mW. Given the layout of the 1.1 tile with the
``instances.tsv`` of the 900 MHz tile, the plain run fails too:

.. code-block:: text

   metrics-power-classes: FAIL: 59229 instances of build/pb/bad/mixed_run/power/instances.tsv are not in build/pb/bad/mixed_run/layout/final.def, such as FILLER_0_250

The activity comes from a run without cell delays, as the power check
notes, so glitch power is left out of every figure here.

Open points of release 1.3:

* The full-issue workload gates every slice in every cycle (section "Gated
  share"), so the figures of release 1.3 are those of a workload that never
  holds a waiting source. A workload with a waiting source in every slice
  gates nothing and draws about the power of release 1.1, which no run here
  measures: the bench has no such case, and its cases are locked.
* The drop scaled to release 1.1's power is an estimate. Its per-tile sums
  are held to 3% and pass, but the bound from the worst top point anywhere,
  scaled the same way, is over 3% and is printed, not held (section
  "Release 1.1 against release 1.3").
* The downsizing of the top's ECO stage was taken back by the repair, so
  the top's recovery is the SLVT swap alone.
* The trunk's buffers of the top were not sized apart from the flow's
  timing repair.

Gated share
-----------

``make lp-gated-share`` runs the full-issue workload on the gated RTL at
1176 ps with a counter bound beside the gating assertion in every tile
(``tests/gating/wiq_gating_share.sv``). It counts, from the first cycle
after the tile's reset, the cycles in which each slice's enable is low.
In the release run of 1.3 every tile reported every slice gated in every
cycle:

.. code-block:: text

   gated_share: wiq_tb.dut.u_tile0.u_alloc.u_gating_share cycles 1424 gated slice-cycles 7120 of 7120 slices 1424 1424 1424 1424 1424
   gated_share: wiq_tb.dut.u_tile4.u_alloc.u_gating_share cycles 1416 gated slice-cycles 7080 of 7080 slices 1416 1416 1416 1416 1416
   lp-gated-share: 56800 of 56800 slice-cycles gated (100.00%)

Tiles 1 to 3 gave the lines of tile 0 and tiles 5 to 7 those of tile 4.
The gating assertion, which takes its reference from the valid and ready
flops, passed in the same runs, so a slice is gated exactly when none of
its entries waits. The workload dispatches every op with both sources ready or
woken by a tag in its write cycle, which the write port's ungated
comparators catch, so no entry ever waits.


Waiting workloads (release 1.3.1)
---------------------------------

Release 1.3's figures above come from the locked full-issue workload, in
which no entry ever waits. Release 1.3.1 runs the power check of the sign-off
command on the same layouts with two cases of its own (Verification,
section "Waiting workloads"). ``workload_busy`` issues 8 ops a cycle while
every slice of every tile holds a waiting entry, and ``workload_mix`` lets
each source wait at dispatch with probability 0.4. The busy figures come
from ``wiq_tile-lp-busy`` and ``wiq_top-lp-busy`` and their typical runs,
the mix figures from the same configurations with ``power_workload =
"workload_mix"`` (``make lp131-power-mix``), each top counting its tiles
with the power of the tile's run on the same case and corner. The runs are
those of the release run of 1.3.1 (record "Releases").

=============== ========== ============ ============ ========= ========= ==========
Workload        Issue rate Gated window Block SS     Block TT  Tile SS   Tile TT
                           slice-cycles
=============== ========== ============ ============ ========= ========= ==========
workload        8.000      100%         28.530 mW    31.207 mW 2.562 mW  2.726 mW
workload_mix    5.811      50.7%        42.723 mW    48.811 mW 4.307 mW  4.884 mW
workload_busy   8.000      0%           55.144 mW    63.458 mW 5.891 mW  6.758 mW
=============== ========== ============ ============ ========= ========= ==========

Release 1.1 drew 67.793 mW at SS and 78.851 mW at TT on its workload. With
nothing gated, release 1.3 draws 55.144 mW at SS and 63.458 mW at TT, 18.7%
and 19.5% less, so the gating costs no power against release 1.1 even when
it saves none. The tile's
wakeup bus with its slice gates draws 2.085 mW where release 1.1's buffered
bus drew 3.194 mW, because each gate takes the place of the last buffer level
into its slice, and the relaid tile's comparators draw 2.021 mW against
2.422 mW. The two runs differ in workload as well as layout, and
``workload_busy`` toggles its tag buses 62.58 bits a cycle against the
workload's 62.10, so the comparison is not flattered by a quieter bus.

The tile at SS on ``workload_busy``, in mW (``make lp131-power-classes``):

============================== ====== ======== ========= ======= ===== ======
Class                           Cells Internal Switching Leakage Total  Share
============================== ====== ======== ========= ======= ===== ======
select tree                     2,007    0.049     0.017   0.024 0.089   1.5%
wakeup bus buffer               2,452    0.308     1.759   0.019 2.085  35.4%
of it, slice gates              2,025    0.252     1.524   0.015 1.791  30.4%
comparator                     11,533    1.459     0.482   0.081 2.021  34.3%
bus OR and ready merge            956    0.170     0.038   0.015 0.223   3.8%
write port                      2,170    0.442     0.259   0.054 0.755  12.8%
readout                           543    0.051     0.031   0.007 0.089   1.5%
allocation                        448    0.076     0.008   0.005 0.089   1.5%
clock and scan                  1,370    0.152     0.221   0.046 0.420   7.1%
other                             580    0.108     0.000   0.011 0.120   2.0%
tile total                     22,059    2.814     2.815   0.261 5.891 100.0%
============================== ====== ======== ========= ======= ===== ======

The top at SS on ``workload_busy``, in mW:

========================= ====== ======== ========= ======= ======
Class                      Cells Internal Switching Leakage  Total
========================= ====== ======== ========= ======= ======
wakeup repeaters           2,260    1.434     1.681   0.141  3.256
dispatch                   5,829    1.381     0.898   0.047  2.326
group logic and cred_hold  2,374    0.153     0.035   0.064  0.252
counts and credits         4,062    0.475     0.037   0.054  0.566
issue                        695    0.235     0.286   0.016  0.537
register port              1,746    0.332     0.014   0.023  0.369
clock and scan               825    0.225     0.463   0.015  0.703
other                        142    0.008     0.000   0.003  0.012
top's own logic           17,933    4.243     3.413   0.364  8.019
eight tiles                    8                            47.125
block total                                                 55.144
========================= ====== ======== ========= ======= ======

On ``workload_mix`` at SS the tile draws 4.307 mW and the block 42.723 mW.
Half of each tile's slice-cycles are gated, almost all of them in slices 3
and 4, and the tile's wakeup bus and comparators draw 1.261 and 1.253 mW,
between the workload's and the busy case's. The top's own logic draws
8.269 mW, a little more than on ``workload_busy``, because the waiting ops
hold groups and credits longer and the counts change more often.

============================== ====== ======== ========= ======= ===== ======
Tile at SS on workload_mix      Cells Internal Switching Leakage Total  Share
============================== ====== ======== ========= ======= ===== ======
select tree                     2,007    0.058     0.025   0.022 0.105   2.4%
wakeup bus buffer               2,452    0.190     1.046   0.024 1.261  29.3%
of it, slice gates              2,025    0.134     0.808   0.020 0.962  22.3%
comparator                     11,533    0.864     0.288   0.101 1.253  29.1%
bus OR and ready merge            956    0.174     0.051   0.012 0.237   5.5%
write port                      2,170    0.441     0.262   0.053 0.756  17.6%
readout                           543    0.047     0.030   0.006 0.083   1.9%
allocation                        448    0.076     0.010   0.005 0.091   2.1%
clock and scan                  1,370    0.147     0.215   0.042 0.404   9.4%
other                             580    0.105     0.002   0.008 0.115   2.7%
tile total                     22,059    2.103     1.931   0.273 4.307 100.0%
============================== ====== ======== ========= ======= ===== ======

========================= ====== ======== ========= ======= ======
Top at SS on workload_mix  Cells Internal Switching Leakage  Total
========================= ====== ======== ========= ======= ======
wakeup repeaters           2,260    1.440     1.687   0.140  3.268
dispatch                   5,829    1.404     0.926   0.046  2.376
group logic and cred_hold  2,374    0.170     0.071   0.040  0.280
counts and credits         4,062    0.534     0.132   0.049  0.715
issue                        695    0.234     0.290   0.017  0.541
register port              1,746    0.332     0.014   0.023  0.369
clock and scan               825    0.229     0.466   0.015  0.709
other                        142    0.008     0.000   0.003  0.012
top's own logic           17,933    4.350     3.586   0.334  8.269
eight tiles                    8                            34.453
block total                                                 42.723
========================= ====== ======== ========= ======= ======

The breakdowns at TT are written by the same target to
``build/lp/power_classes_busy/tt`` and ``build/lp/power_classes_mix/tt``.

Measured drop at the busy power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command judged each level's share at ``workload_busy``'s
power and passed both. ``make drop`` on the busy runs (no scaling) adds each
tile's worst point to the top's drop at that tile's pins, and the worst top
point anywhere to the worst tile point, and holds both sums to 3% at 1.25
times. In %:

================================ =========== =========== ===========
Busy power, SS / TT              VDD         VDD_VEC     VSS
================================ =========== =========== ===========
top, worst point (share 1.9)     1.47 / 1.41 0.86 / 0.80 1.43 / 1.35
tile's own (share 0.5)           0.33 / 0.33 0.33 / 0.33 0.30 / 0.30
worst tile sum at 1.25x          1.22 / 1.17 1.48 / 1.41 1.37 / 1.31
bump-to-cell bound at 1.25x      2.25 / 2.17 1.48 / 1.41 2.17 / 2.07
================================ =========== =========== ===========

Every figure passes, and VDD_VEC at the top stays under the project's
1.615%. ``make drop-measured-bad`` sees the same check fail on copies of the
busy runs with one drop raised past each of its limits (the tile's 0.5%, the
top's VDD_VEC at 1.615%, a tile sum and the bump-to-cell bound at 3%) and
with a rail's voltages missing. Release 1.3 had scaled its drop at the workload's power to release
1.1's power by each rail's power ratio, which gave 2.52% for the worst tile
sum and 4.76% for the bound at SS. The limit applies at the power of the
most active full-issue workload, which is ``workload_busy`` at 55.14 mW, and
there the measured sums are 1.48% and 2.25%. These figures replace the
estimate and close its open point. The scaling overstated the drop, because the worst points of both
levels are input and repeater buffers near the pins (``wk_tag22_column3``
and ``rebuffer3826`` at the top's south edge, ``input3706`` in the tile),
whose current follows the buses and not the rail's total. The tile's own
worst drop was 0.324% at 2.562 mW and is 0.326% at 5.891 mW.

.. code-block:: text

   drop/VDD      1.47 % (at most 1.9), 9.26 mV at wk_tag22_column3 (283.662, 11.07)
   drop/VDD_VEC  0.85889 % (at most 1.9), 5.41 mV at u_tile7 (284.202, 132.483)
   drop/VSS      1.4325 % (at most 1.9), 9.03 mV at rebuffer3826 (39.744, 10.8)
   drop/VDD      0.32619 % (at most 0.5), 2.06 mV at input3706 (29.862, 72.09)
   drop/VSS      0.3 % (at most 0.5), 1.89 mV at input3707 (29.97, 71.82)
