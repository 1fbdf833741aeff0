Top placement
=============

``wiq_top`` holds the eight bank tiles in two rows of four, with the top's own
logic in two bands of 44 rows: the south band under the south row (tiles 0
to 3, R0) and the middle band between the south row and the vector row
(tiles 4 to 7, MX). This record covers the floorplan, power grid, pins,
timing-driven placement and global route of the synthesized netlist with
ENTRIES at 40, timed at the slow corner against the functional constraints
with the tiles' slow views and ideal clocks. Sizes follow the specification
("Whirligig-IQ specification", sections Floorplan and Timing budgets).

Running the flow
----------------

The stages run through the make include in ``tools/``, which names the
router and its hook file::

    make -f tools/pnr_top.mk top
    make -f tools/pnr_top.mk top-check top-picture top-pin-order
    make -f tools/pnr_top.mk top-early-signoff

Each stage reads the database of the one before from ``build/top/`` and
writes its ``.odb`` and ``.def``. The settings are in ``flow/top/config.tcl``,
grouped by stage. ``TOP_DIR`` sends a trial to another folder, and
``TOP_PLACE_SEED`` draws the placement anew.

=========== ===============================================================
Stage       Work
=========== ===============================================================
1_floorplan Outline, tiles, rows, vector row blockages, PD_VEC region,
            taps, scan swap
2_pdn       Grid of both domains, VSS joined across them, bump feed points
3_pins      Pins by interface
4_place     Clamps, wakeup and age repeaters, port buffers, timing-driven
            placement, chains 8 to 10, repair, legalization
5_groute    Global route, timing on the routes, overflow by band
=========== ===============================================================

Floorplan
---------

The die is 5,963 sites by 626 rows (322.002 x 169.02 um): margins of 36
sites, four tiles of 1,334 sites and three channels of 185 sites (9.99 um),
and from south to north the south band, a tile row, the middle band, a tile
row and a north margin of 2 rows. Every tile edge falls on an even row
boundary, so on VSS. Rows exist only in the bands and the south row's
channels. The two rows next to each tile edge and at the south edge stay
empty, because their rails would lie in the tile's obstruction, which
reaches 23 nm past its outline, or on the die edge, where the grid drops the
rail's VSS straps. No row reaches the vector row, whose channels and
margins carry hard placement blockages, so no VDD n-well meets a VDD_VEC
one.

The grid has M1 and M2 rails, M7 straps of 0.544 um at a pitch of 21.6 um
per pair, and M8 and M9 straps of 1.6 um at 8 um. VDD and VDD_VEC straps stop
at the boundary of the PD_VEC region. The grid leaves a gap there on every
net, so the flow draws each VSS strap of the vector row on M7 and M9 down
across it. The 18 bumps of ``flow/top/bumps.csv`` sit at a pitch of 50 um, a
VDD/VSS checkerboard in the rows at y = 32.3 and 82.3 um and VDD_VEC/VSS at
132.3 um. Their feed points on the M9 straps under each 16 um pad are written
to ``build/top/power_sources.toml`` for the IR check.

The pins are described in the pin order page (``doc/pin_order.rst``).

Congestion of the middle band
-----------------------------

The first layout routed the 132 wakeup wires and the 120 age wires along the
middle band, beside the dispatch logic of all four columns, and overflowed
there by 17,552 tracks. The congestion report named the wakeup nets and the
age order at every cut::

    cut x=80: 434 nets: other 149 tile:wk_tag 120 tile:age_upper 116 ...
    cut x=161: 522 nets: other 304 tile:age_upper 118 tile:wk_tag 30 ...

Each wakeup bus now enters through its port buffer at the centre of the south
edge, runs along the south band and ends in one repeater per column, placed
under that column's tile pins. Each repeater climbs over the south tile on
M7 and feeds only its own column: the two tiles and the column's dispatch
compare. The shared inverter that synthesis gave each bus is copied once per
column for the same reason. 70 of the 120 age bits take the same way from the
allocator at the centre. The rest stay in the middle band, because all 120
in the south band overflowed it beside the wakeup trunk.

The remaining overflow sat in the gcells under the M7 straps, where the M2
to M7 via stacks of every rail take horizontal tracks. The stacks now keep
their intermediate metal at minimum width (an option of the router, set in
its hook file), and the M7 straps stand 21.6 um apart instead of 10.8 um.

========================================== =========== ========== =========
Layout                                     Middle band South band All
========================================== =========== ========== =========
First layout                               17,552      0          19,030
Wakeup split by column                     1,602       0          1,804
All age bits south as well                 0           735        751
Tiles timed, narrow stack pads, 90 age     0 to 13     187 to 632 188 to 644
bits south (4 seeds)
M7 at 21.6 um, 70 age bits south (5 seeds) 0 to 1      0 to 4     10 to 14
Final, port buffers kept (4 seeds)         0 to 2      0 to 6     10 to 17
Final, seed 2 (``build/top``)              0           0          13
========================================== =========== ========== =========

Figures are tracks of global-route overflow. The first three layouts were
placed before the tiles' timing views existed. The final middle band is clean
in two of four draws and 1 to 2 tracks over at one strap column in the
others, so seed 2 is set in the hook file. Over the four draws the worst
setup slack at global route lay between -1.8 and +3.4 ps. The 12 tracks of the north margin
are single tracks in the pin gcells of north pins, where the margin is closed
below M7 to keep jogs out of it.

Results
-------

================ ========= ========= ========= ========
Stage            WNS (ps)  TNS (ps)  Hold (ps) Overflow
================ ========= ========= ========= ========
Global placement -66.0     -5,192.3  +27.2
4_place          +3.4      0         +27.5
5_groute         +2.7      0         +27.5     13
================ ========= ========= ========= ========

Hold is with ideal clocks. The placed top has 17,350 cells (1,438 flops,
7,179 buffers, 2,813 inverters, 5,920 gates) and 2,272 taps and end caps;
15.6% of the cells are SLVT. The rows are used to 21.2% in the south band,
31.1% in the middle band and 29.2% in the south row's channels. The 1,008
band repeaters and inverter copies and 753 port buffers are among the
buffers, and most of the rest (5,700) come from the first repair of the
timing-driven placement, which grew the cell area by half.

================== ========= ============ ==================================
Interface          Slack     Arrival      Worst end
================== ========= ============ ==================================
Wakeup into tiles  +2.7      659.3        ``u_tile4/wk_tag[95]``
Wakeup compare     +122.5    981.5        ``u_dispatch0`` ready bit
Dispatch           +47.7     1,055.4      ``u_group_alloc.cred_hold_q``
Write port         +356.0    130.2        ``u_tile6/wr_src1_tag[4]``
Age order          +658.7    450.9        ``u_tile7/age_upper[69]``
Issue              +204.6    583.6        ``iss_dst_tag[71]``
Issue report       +193.9    918.4        ``u_group_count.count_q``
Credits and holds  +303.0    308.8        ``cred_return[3]``
================== ========= ============ ==================================

Times are in ps from the clock edge. The wakeup path is held in the flow to
the tile's input budget of 662 ps at the tile pin, which leaves the top 250
ps after the 412 ps outside. Its share is 243.7 ps. The tiles' views alone
would accept about 100 ps more while the tile has time to spare, so their
setup arcs on the wakeup pins give way to the budget during placement and
route. The worst path is wire: port buffer, three buffers along the south
band, the column repeater and three buffers on the climb::

    411.6  411.6 v input external delay
     21.8  437.4 v input501/Y (BUFx12f_ASAP7_75t_SL)
     37.0  575.0 v wk_tag95_column0/Y (BUFx4f_ASAP7_75t_L)
     26.9  658.0 v rebuffer8250/Y (BUFx12f_ASAP7_75t_SL)
            659.3 v u_tile4/wk_tag[95] (wiq_tile)
    662.0  662.0   max_delay
             2.7   slack (MET)

The dispatch path runs from ``disp_valid[3]``, above column 3, through the
kept and any-kept logic to the free-group count and ``cred_hold_q`` at the
centre, about 160 um and 12 stages in 526 ps.

Checks
------

``make -f tools/pnr_top.mk top-check`` runs the top checks of
``flow/check_layout.py`` on ``build/top/5_groute.def``. All nine pass. Each was
seen to fail once on a copy of the DEF with one fault:

================== ========================================================
Check              Fault and message
================== ========================================================
outline            die 1 um wider: ``die (0, 0, 323002, 169020) differs``
tile_orientation   u_tile5 turned R0: ``u_tile5 is N, expected FS (MX)``
bands              vector row 2 rows up: ``middle band is 46 rows``
channels           u_tile3 3 um east: ``a south row channel is 12.990 um``
pin_sides          ``iss_valid[5]`` on the north edge
clamps             a clamp gate 5.4 um lower: ``lies 5.94 um below``
supplies           u_tile4/VDD off VDD_VEC, and the VSS joins removed
middle_band_routes 2 tracks of overflow in the report, and no report
layers             a signal wire on M8: ``signal wires on ['M8'] above M7``
================== ========================================================

The early sign-off run on ``build/top/4_place.def`` ends ``SIGNOFF PARTIAL``
with lock, placement (taps), constrained, exceptions and sdc passed::

    PASS  constrained  26 of 26 items passed, 72 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  sdc          30 of 30 items passed, 73 s

Not done
--------

The clock tree, detailed routing, DRC, LVS and IR drop were not run. The M7
straps over the tiles are half as many as at first, so the drop through the
tiles' M6 straps needs the IR check with the bump feed points before the
pitch is settled. The tile pins are on M3 and lie inside the tile's M3
obstruction, which ends 23 nm past the edge, so their access is untried until
detailed routing. The top's chains 8 to 10 are stitched but not flushed in
simulation. The clean middle band depends on the placement draw, as the table
shows.

Later changes
-------------

The routing record (``top_route.rst``) changed this floorplan after this
record was written. The channels are 186 sites (10.044 um) so that every
tile sits on the M3 track grid, the M7 straps stand every 10.8 um again and
the M8 straps are 2 um wide every 6 um to hold the static drop, and the
global-route adjustment is 0.20. The figures above are from the placement
described here, and the routing record gives those of the final layout.
