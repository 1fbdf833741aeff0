Power recovery at 850 MHz
=========================

Release 1.3 keeps the function, ports, floorplan and clk period (1176 ps)
of release 1.1 and lays both levels out again for at least 10% less block
power at SS on the full-issue workload. The tile must come down from
7.40 mW to at most 6.55 mW and the block from 67.79 mW to at most 61.0 mW
("Whirligig-IQ specification", section "Power recovery at 850 MHz (release
1.3)"). Each lever is chosen and sized from a breakdown of each level's
power by function class, and the breakdown is repeated after each lever.
This record gives the method and the breakdown of release 1.1.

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
notes, so glitch power is left out of every figure here. The breakdown of
the gated tile and the share of slice-cycles gated in the workload run
belong with the layouts of release 1.3 and are not in this record.
