Top clock trees, routing and sign-off
=====================================

This record takes ``wiq_top`` from the global route of the top placement
record (``top_place.rst``) to a routed, filled and signed-off layout with
its GDS and hand-off views. The eight tiles are timed by their final views
in ``build/tile/views`` and drawn from ``build/tile/wiq_tile.gds``. Sizes and
budgets follow the specification ("Whirligig-IQ specification", sections
Floorplan and Timing budgets).

.. image:: wiq_top.png
   :width: 600

Running the flow
----------------

The make include in ``tools/`` names the router and its own options. You
build the layout, the GDS and the views, and then sign off, with::

    make -f tools/pnr_top.mk top-final top-gds top-views
    make -f tools/pnr_top.mk top-route-check top-route-picture top-pin-order
    make -f tools/pnr_top.mk top-signoff

The whole chain from the floorplan takes about two and a half minutes on 4
threads, and the sign-off run about 20 minutes on 8, most of it in DRC.
Each stage reads the database of the one before from ``build/top/``. A new
tile GDS or new tile views rebuild every stage, because the floorplan reads
the tile's abstract and the placement its timing.

=========== ================ ==================================================
Stage       Script           Work
=========== ================ ==================================================
6_cts       cts.tcl          trees of clk and reg_clk, budgets from the tree,
                             setup and hold repair, legalization
7_groute    route_global.tcl global route, repair on the global routes,
                             incremental global route
8_route     route.tcl        detailed route, router and antenna checks,
                             extraction
9_eco       eco.tcl          repair on the extracted wires and incremental
                             route, or nothing if nothing fails
10_final    final.tcl        fillers, final database, extraction, drop
                             estimate at the bumps
=========== ================ ==================================================

``flow/top/gds.py`` streams ``10_final.def`` with the kit's cells and the
tile's GDS merged into ``build/top/wiq_top.gds``. Without a tile GDS it
writes the tiles as empty cells and says so. ``flow/top/views.tcl`` writes
``wiq_top_ss.lib``, ``_tt.lib`` and ``_ff.lib`` into ``build/top/views``,
one corner a session, from constraints without ``set_driving_cell``. The
abstract ``wiq_top.lef`` blocks M1 to M9 over the whole die but for the
1,669 pin shapes, which ``flow/top/open_pins.py`` cuts out. The timing
views give clk an insertion delay of 319 to 369 ps at SS.

From the clock tree on, every stage times func, vecoff and shift at SS and
FF, with the constraints read again once the tree exists, so the port
budgets count from the mean clock arrival at the top's registers. The
wakeup budget of 662 ps at the tile pin then counts from that mean arrival
too, and each stage sets it again after it values the wires.

Clock trees
-----------

clk reaches the top's 1,385 registers, the clock pins of tiles 0 to 3 and
the four row clock gates ``u_vec_ctrl.u_row_gate4`` to ``7``, which clock
tiles 4 to 7. The tiles' views give their own insertion delay (153 to
200 ps at SS, depending on the slew at the pin), so the tree clocks each
tile pin about that much ahead of the top's registers, and the registers
inside the tiles fall in step with the top's. The trees are built from LVT
``BUFx4``, ``BUFx8`` and ``BUFx12f``, with clock wires priced as M5 and a
skew bound of 25 ps (132 buffers).

=========== ====== ================ ============== ========= =================
Clock       Corner Insertion (ps)   Range (ps)     Skew (ps) With derates (ps)
=========== ====== ================ ============== ========= =================
clk         SS     334.3            326.6 to 339.9 13.3      58.4
clk         FF     201.3            195.0 to 208.0 13.0      39.4
reg_clk     SS     77.0             76.4 to 77.8   1.3       12.9
reg_clk     FF     45.0             43.8 to 46.0   2.2       8.3
=========== ====== ================ ============== ========= =================

These are the top's own registers in 10_final, as ``flow/clock_report.tcl``
measures them. The tile pins see clk at 160 to 192 ps at SS, so with the
tile's own 155 to 160 ps the tile registers sit at 315 to 350 ps. Sign-off
reads a latency of 342.3 ps, a skew of 14.9 ps and a port skew of 7.9 ps at
SS (limit 58.8 ps), and a clock slew of 23.9 ps at TT (limit 60 ps).
``build/top/10_final_clocks.rpt`` has the latency of every tile with its
insertion delay added.

Changes to the layout
---------------------

The first detailed route stopped before routing anything, because the
router found no access to any of the 2,728 tile pins. Two faults lay
behind it. The channels of 185 sites put the tiles of columns 1 and 3 half
an M3 track (18 nm) off the top's tracks, so the channels are now 186
sites and the die is 322.164 um wide. The tile's abstract also covers
every pin with its M3 obstruction, which ends 23 nm past the pin edge.
``flow/top/tile_abstract.py`` now writes a run-time copy,
``build/top/tile/wiq_tile.lef``, whose M3 obstruction stops at the inner
edge of the pins, with the tile's own M3 shapes above that edge taken from
its GDS. The ``[[macro]]`` entry of the sign-off configuration names this
copy. An abstract with detailed obstructions was tried first and left gaps
on M4 to M6 that did not cover the tile's metal. The top's wires ran
through them and sign-off found 8 shorts to the inside of the tiles.

The other changes, each seen in a sign-off run or the drop estimate:

======================== ====================================== ===========================
Change                   Cause                                  Effect
======================== ====================================== ===========================
Channel rows one site    M1 and M2 rails that end at a tile     3,228 router shorts to 0
clear of the tiles       edge reach into its obstruction
M7 straps at 10.8 um     rail drop halfway between VDD straps   VDD drop 4.0% to 1.8% at SS
per pair                 near the tile edges                    in the flow
M8 straps of 2.0 um at   the tiles' current crosses M8 from     VDD_VEC drop 1.96% to 1.80%
6.0 um                   the three VDD_VEC bumps to tile 7      at sign-off
RVT taps                 taps inside the tiles were not seen    1,072 untapped wells to 0
                         by the well check
OA22 for the reset       a consensus term let ``rst_n`` reach   1,004 crossings of
bypass muxes             about 1,000 registers in func          ``rst_n`` to 1
Global route adjustment  overflow under the M7 straps of the    60 to 90 tracks to 12
0.20                     south band with the final tile views
Tiles clocked ahead      the views' clock-to-output holds the   placement timed in step
while clocks are ideal   tile's insertion delay                 with the tree
======================== ====================================== ===========================

The reset bypass muxes ``_09869_`` and ``_10191_`` came from synthesis as
``OA222`` cells whose third term repeats the other two
((A1+A2)(B1+B2)(A2+B2) with A1 the inverse of B1). The floorplan stage
replaces each with the equal ``OA22``, and the equivalence and RTL checks
pass on the result.

The tiles draw 8.57 mW each, more than the top's own logic together, and
in the vector row only columns 0 to 2 have a VDD_VEC bump above them. Once
sign-off counted the tiles' power, VDD_VEC read 1.96% and VSS 1.98% with M8
straps of 1.6 um every 8 um. M8 is now as wide as it may be drawn.

Slew and load are no longer repaired on global routes. There the repair
buffered every net into or over a tile for sharper edges, 3,557 buffers in
3,029 nets for one slew violation of 2 ps, and setup then missed by 42 ps.
The ECO stage repairs slew and load on the extracted wires if any fail.
The tool's own lines are in ``tools/logs/top_route.txt``.

Results
-------

=========== ======== ======== ========= ======== === =======
Stage       WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area
=========== ======== ======== ========= ======== === =======
4_place     +19.9    0        n/a       n/a      n/a 2,242.4
5_groute    +14.9    0        n/a       12       n/a 2,242.4
6_cts       +7.0     0        +10.0     n/a      n/a 2,290.2
7_groute    +3.9     0        +10.2     10       n/a 2,363.6
8_route     +26.7    0        +5.4      n/a      0   2,363.6
9_eco       +26.7    0        +5.4      n/a      0   2,363.6
10_final    +26.7    0        +5.4      n/a      0   2,363.6
sign-off    +51.7    0        +7.7      n/a      0   2,297.4
=========== ======== ======== ========= ======== === =======

Area is the cell area in um2 with taps and without fillers and tiles
(sign-off leaves the taps out). Overflow is in tracks after global routing,
and DRC counts the violations that the router's checker leaves. 4_place and
5_groute are timed at SS in func with ideal clocks. The later stages take
the worst of the six scenes, on estimated wires up to 7_groute and on
extracted wires from 8_route on. The overflow is single tracks in the pin
gcells of the north margin and in the vector row, which the router closes.
9_eco found nothing to repair and kept 8_route unchanged, because hold is
above 0 though under the 10 ps margin of the earlier stages.

The repair branch of the ECO stage was tried once in a scratch folder on an
earlier 8_route, with a setup margin of 60 ps. It resized 65 cells, added
327 hold buffers, routed 246 nets again to zero violations and ended at
+28.9 ps of setup and +12.7 ps of hold.

The final layout has 17,109 cells (132 clock buffers and 682 hold buffers
among them), 2,272 taps and 19.4% SLVT cells. Hold repair after the tree
found 140 endpoints, mostly scan links and the inputs that reach a
register without logic.

=================== =========== ==================
Interface           Slack (ps)  Worst end
=================== =========== ==================
Wakeup into tiles   +26.7       ``u_tile4/wk_tag[82]``
Wakeup compare      +184.4      ``u_dispatch1`` ready bit
Dispatch            +147.0      ``u_group_count.count_q``
Write port          +242.1      ``u_tile2/wr_src1_tag[4]``
Issue               +225.0      ``iss_dst_tag[63]``
Issue report        +352.4      ``u_credit.withheld_q``
Credits and holds   +284.9      ``cred_return[7]``
=================== =========== ==================

These are the flow's figures at 10_final (SS, func). The wakeup path takes
196.7 ps of its 250 ps share after the port.

Sign-off
--------

The whole run on 10_final (``build/signoff_top``) ends in SIGNOFF PASS,
with 29 checks passed and frozen, antenna, rebuilt, faults and record not
applicable. It was run with ``--record``, and its figures are in
``runs/signoff.csv``.

=========== ====== ============================================================
Check       Result Figure
=========== ====== ============================================================
slack       pass   setup +51.7 ps (func, SS, ``wk_tag[91]``), hold +7.7 ps (FF)
clocks      pass   port skew 7.9 ps at SS (limit 58.8), clock slew 23.9 ps
electrical  pass   worst slew 200 ps (limit 320), every port buffered
routing     pass   0 violations, opens or shorts, 301,670 um of wire
macros      pass   the tile's LEF is the one the layout was made with
lvs         pass   0 opens, 0 shorts, 793 ports labelled, every well tapped
drc         pass   113 of 561 windows, 124,255 markers of stock rules only
crossings   pass   6 entries, no unlisted crossing
power       pass   78.06 mW at TT on the workload, 68.53 mW of it in the tiles
ir          pass   VDD 1.52%, VDD_VEC 1.80%, VSS 1.43% (limit 1.9%)
levels      pass   the tile's own run says PASS
=========== ====== ============================================================

Some lines of the report::

    pass setup/func/SS 0.051673 ns (at least 0), wk_tag[91] to u_tile4/wk_tag[91]
    pass hold/func/FF 0.007748 ns (at least 0), disp_src0_tag[39] to u_dispatch3.wr_src0_tag[9]$_DFF_P_/D
    pass port_skew/func/SS/clk 0.0078899 ns (at most 0.0588), u_dispatch3.wr_src0_tag[13]$_DFF_P_/CLK at 0.3344, mean 0.3423
    pass drop/VDD 1.5151 % (at most 1.9), 10.6 mV at rebuffer8179 (282.744, 11.07)
    pass drop/VDD_VEC 1.8014 % (at most 1.9), 12.6 mV at u_tile7 (284.202, 132.483)
    pass drop/VSS 1.4324 % (at most 1.9), 10 mV at rebuffer5590 (39.69, 10.8)
    pass lef/wiq_tile 0 differences from the LEF that the layout was made with
    pass wiq_tile /var/cache/wiq/build/signoff_tile/report.json says PASS

=================== ======================== ====================
Check               First routed layout      Final
=================== ======================== ====================
detailed route      no access to 2,728 pins  0 violations
routing             2,728 shorts on M3       0
lvs shorts          8                        0
lvs wells           1,072                    0
crossings           4,180 unlisted           0
structure           26 unread inputs         listed
ir VDD_VEC          1.96%                    1.80%
ir VSS              1.98%                    1.43%
=================== ======================== ====================

Not checked
-----------

VDD_VEC keeps 0.1 points of the 1.9% at tile 7, which has no VDD_VEC bump
above its column. More power in the vector tiles, or a slower corner for
the drop, would break it. A VDD_VEC bump over column 3 would, but the bump
map belongs to the package.

DRC ran on 113 of 561 windows, as the sign-off command draws them. The
pin order page (``doc/pin_order.rst``) was written again, because the die
grew by 0.162 um and the pins moved off the new M7 straps.

The crossing check cannot see the ``pwr_vec_iso`` synchronizer, because
every mode holds ``pwr_vec_iso`` by case analysis, and an entry for it
fails as matching nothing. Its two flops are in the netlist as
``u_vec_ctrl.u_iso_sync``.

The top's views and the merged GDS were built, but no other block reads
them yet, and no router has tried the pins of the abstract. Hold after routing is 5.4 ps in the flow and 7.7 ps at sign-off,
under the 10 ps that the flow keeps in hand before routing.

ECO hold margin
---------------

Flat timing across both levels (measurement record) read -1.3 ps of hold at
FF on the input path of ``u_dispatch3.wr_src0_tag[9]``, which the top alone
timed at +7.7 ps. The ECO stage now pads hold to 15 ps on the routed
database. It rerouted 156 nets with no violations, and the top signs off
again with SIGNOFF PASS.

=============== ========= ========= ========== ========
Layout          Setup     Hold      Cell area  Router
=============== ========= ========= ========== ========
before the ECO  +51.7 ps  +7.7 ps   2,297 um2  0
after the ECO   +52.2 ps  +16.8 ps  2,393 um2  0
=============== ========= ========= ========== ========

The small picture in the README is drawn from the final stage at 0.4 um a
pixel::

    QT_QPA_PLATFORM=offscreen PICTURE_STAGE=10_final PICTURE_RESOLUTION=0.4 \
      PICTURE_FILE=$PWD/runs/wiq_top_small.png \
      openroad -no_init -no_splash -threads 4 -exit flow/top/picture.tcl
