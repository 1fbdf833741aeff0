Bank tile placement
===================

The bank tile ``wiq_tile`` is placed on its fixed outline of 1,334 sites by
268 rows of the ASAP7 site, which is 72.036 um by 72.36 um with the die equal
to the core. This record covers placement and global route of the
synthesized netlist, timed at the slow corner (LVT and SLVT Liberty) against
the functional constraints, with ideal clocks. The figures below are for
ENTRIES at 40. The settings were chosen on the first netlist, with ENTRIES at
32. The outline, pin edge and budgets are those of the specification
("Whirligig-IQ specification", sections Tile, Floorplan and Timing budgets).

Running the flow
----------------

The stages run through the make include in ``tools/``, where the router that
runs them is named::

    make -f tools/pnr_tile.mk tile
    make -f tools/pnr_tile.mk tile-views tile-picture tile-check
    make -f tools/pnr_tile.mk tile-early-signoff

Each stage reads the database of the one before from ``build/tile/`` and
writes its own ``.odb`` (for restarts) and ``.def`` (for OpenROAD and
sign-off), so make reruns only the stages whose inputs changed, a new netlist
included. The settings are in ``flow/tile/settings.tcl``, grouped by stage.
A trial can override them without an edit by pointing
``TILE_TRIAL_SETTINGS`` at a Tcl file and ``TILE_OUT`` at a scratch folder.

=========== ================================================================
Stage       Work
=========== ================================================================
1_floorplan Outline, tracks, scan swap, taps, power grid, pins
2_place     Timing-driven global placement, repair_design, legalization
3_stitched  Four scan chains by location, scan port placement, scan_en
            tree, incremental placement, setup repair with SLVT allowed
4_groute    Global route, timing on the global routes
=========== ================================================================

Floorplan
---------

The core holds 5,212.5 um2. Rows alternate from R0 at the bottom, so both
horizontal edges carry VSS. The taps (270 taps and 536 end caps of
``TAPCELL_ASAP7_75t_R``) stand at the kit's distance of 25 um. The grid has
rails on M1 and M2, straps of 0.12 um on M5 and 0.288 um on M6 at a pitch of
5.4 um, and the supply pins VDD and VSS on the M6 straps alone.

All 341 signal pins are on M3 at the north edge. M5 pins would land on the
straps, and the via stacks under each strap pair block M3 for about 0.5 um
every 5.4 um, so the ordered list is cut into one group per free stretch.
The wakeup group is centred, and the west group takes the same spacing up
to it, which gives (36.018 - 1) / (169 + 132 / 2) = 0.149 um per pin. Pins
of a group sit three M3 tracks (0.108 um) apart.

=================== ===== ================
Group               Pins  x (um)
=================== ===== ================
age_upper, wr_*     169   1.0 to 26.4
wk_*                132   26.5 to 45.6
iss_*, rpt_*        28    45.7 to 70.9
clk, rst, scan_*    12    between groups
=================== ===== ================

Clock, reset and scan ports are placed by the router, and the scan ports are
placed again after stitching, when their chains give them loads. The ordered
pins are fixed at that point, so an abstract written from the floorplan has
them where they are now.

Results
-------

================ ======== ========= ========= ====== ===== ===========
Stage            WNS (ps) TNS (ps)  Hold (ps) Cells  SLVT  Utilization
================ ======== ========= ========= ====== ===== ===========
1_floorplan      +19.4    0         -8.5      18,303 0%    51.7%
2_place          -89.4    -1,972.6  -8.4      20,561 0%    55.4%
3_stitched       +58.6    0         -11.5     19,782 3.8%  53.9%
4_groute         +33.0    0         -11.5     19,782 3.8%  53.9%
================ ======== ========= ========= ====== ===== ===========

Utilization counts cells and taps over the core. At the floorplan the
netlist fills 51.7%, close to the 52% that the outline was sized for. The
figures of 2_place are before setup
repair, which runs once the chains are stitched. Setup repair resized 7,759
cells and removed 371 buffers, which leaves 751 cells on SLVT. The four
chains hold 548, 547, 547 and 547 flops, and scan_en drives five loads at
its port through a buffer tree.

Global routing ends with 9 tracks of overflow on 9 gcell edges, all with
free tracks left, and 2.4% of the die is over the capacity that detailed
routing can fill.

===== ======== ======== ===== ========
Layer Capacity Demand   Usage Overflow
===== ======== ======== ===== ========
M2    125,389  43,163   34.4% 0
M3    178,712  89,894   50.3% 4
M4    135,086  67,601   50.0% 5
M5    126,875  59,805   47.1% 0
M6    79,875   40,040   50.1% 0
===== ======== ======== ===== ========

What limits timing
------------------

The wakeup path binds. It leaves the pin at the 662 ps input budget, and each
``wk_tag`` bit feeds 82 comparators spread over the tile (both sources of all
40 entries and of the write port), so 140 ps go into the bus and its buffer
tree before the first gate of the compare. The 10-bit
compare and the OR over twelve buses take another 282 ps into the ready
flop::

    662.0  662.0 ^ input external delay
      4.9  666.9 ^ wk_tag[103] (in)
     13.9  680.8 v _19051_/Y (INVx5_ASAP7_75t_L)
     39.9  720.7 ^ rebuffer3469/Y (INVx4_ASAP7_75t_L)
     31.7  752.4 v rebuffer3750/Y (INVx2_ASAP7_75t_L)
     49.5  801.8 v max_length3716/Y (BUFx5_ASAP7_75t_L)
     ...
     13.3 1083.7 v _34337_/Y (AOI22xp33_ASAP7_75t_SL)
    -24.3 1116.7   library setup time
           33.0   slack (MET)

Before repair, the same path was 89 ps short, because repair_design split
each bus into chains of BUFx2 (slews of 150 ps) for wire length alone. Setup
repair sized them up, and two of the gates on the path are now SLVT. The
other paths have room. The table reads them on the 4_groute
database with placement estimates, which put the wakeup path 26 ps better
than the global routes do.

=================== =========
Path                WNS (ps)
=================== =========
wakeup (wk_*)       +58.6
select, to grant    +89.7
dispatch (wr_*)     +296.2
outputs             +281.1
=================== =========

The placer does not stack the entries as slices. The flops of one entry have
a standard deviation of about 19 um in each direction. The age copy lies
along the pin edge without guidance (y 69.7 um on average), and so does the
grant register (y 59.7 um). Timing does not call for more guidance, so none
is given.

Two causes lie in the RTL. Each wakeup bit fans out to every entry, so its
distribution grows with ENTRIES. With 40 entries in place of 32, the wakeup
slack at 4_groute fell from +58 ps to +33 ps. The write-port compare
(``wr_src0_woken``, ``wr_src1_woken``) is made once and sent to all entries
after the deepest logic of the cycle, which put a second long wire on the
path in the first run. Muxing the write tag into each entry's own
comparator would remove that wire.

What changed
------------

The first run placed at a fixed density of 0.60, which packed the cells
against the pin edge and left the southern quarter of the tile empty. The
density now aims 0.05 above the cells' share, so they spread over the core.
The issue and report registers are held in a band of 8 rows (2.16 um) under
their pins, because the top times the issue path from the tile's pins. The
band acts as a fence, so it holds those registers and the taps alone.
These trials ran on the netlist with ENTRIES at 32.

========================== ======== ======== ========= ===========
Run (at 4_groute)          WNS (ps) Overflow Over 100% Output (ps)
========================== ======== ======== ========= ===========
density 0.60               +42.9    2        3.3%      n/a
density 0.70               +62.5    17       7.6%      n/a
density 0.50               +37.4    1        0.1%      n/a
density 0.45               +51.7    0        0.2%      n/a
share + 0.05               +61.6    0        0.1%      231
share + 0.05, band 4 um    +42.5    1        0.4%      166
share + 0.05, band 2.16 um +53.1    2        0.6%      166
same, second run           +58.3    0        0.6%      166
========================== ======== ======== ========= ===========

Overflow is in tracks after global routing, and the next column gives the
share of the die over the capacity that detailed routing can fill. The
output column is the latest clock-to-pin arrival of ``iss_*`` and
``rpt_*``. The last two runs differ only in comments and unused settings,
and still end 5 ps apart at 4_groute (11 ps at 3_stitched). Their 2_place
figures are equal, and the cause of the difference was not traced. Stages
run again from the same database repeat exactly. WNS follows no steady
trend with density, so differences of 15 ps or so are not taken as real, and
the band's cost in WNS is not resolved. Most of the remaining 166 ps is an
INVx1 behind the QN of the scan flop driving the 10 fF port load. With
ENTRIES at 40 the latest output arrives at 207 ps.

Views and checks
----------------

The abstract ``build/tile/views/wiq_tile.lef`` was first written from the
floorplan, and is now written from 3_stitched with the timing views
``wiq_tile_ss.lib``, ``wiq_tile_tt.lib`` and ``wiq_tile_ff.lib``, one corner
a session. The views read a copy of the constraints without
``set_driving_cell``.

``flow/check_layout.py`` holds a DEF to the outline, row orientation,
utilization, keep-outs, output band, pin edge and order, routing layers and
scan chains, and passes all eight checks on 3_stitched. It was seen to fail
on a copy with one pin moved to the west edge::

    sed '/^    - wk_tag\[5\] + NET/,/;$/ s/( 28557 72341 )/( 9 36000 )/' \
      build/tile/3_stitched.def > build/tile_pd/bad_pin_west.def
    python3 flow/check_layout.py build/tile_pd/bad_pin_west.def

It reports the pin on the left edge, a west pin east of the wakeup pins and
``wk_tag`` bits out of order, and exits 1. A copy with one SI pin cut from
its net fails the scan check (chain 0 stops after 269 of 548 flops), and a
missing DEF exits 2.

Early sign-off on 3_stitched (``build/early_tile_pd``) ends in SIGNOFF
PARTIAL, with lock, placement (the tap rule), constrained, exceptions and
sdc passed in both modes.

Open points
-----------

- Hold misses by 11.5 ps from ``scan_in`` straight into the first SI of a
  chain, which the functional constraints time with a minimum input delay
  of 0. No hold repair has run, since there is no clock tree yet.
- The views come from a placement with ideal clocks, so they carry no clock
  latency. They must be written again after the tree is built.
- The boundary VSS rails and their via stacks reach 23 nm past the die at
  the north and south edges, and the abstract's obstructions on M1 to M6
  cover the same band, the M3 pins included. Whether the top's router
  reaches pins that lie inside the obstruction has not been tried.
- The netlist has 18,303 cells against the planned 23,000, with ENTRIES at
  the top of its range.
- Clock tree, detailed routing, DRC and equivalence of the stitched netlist
  have not been run.
