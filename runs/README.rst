Runs
====

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Slack is the worst of
the modes and corners timed at that stage, in ps. Overflow is in tracks of
global route, DRC in router violations, and area is the cell area in um2
(standard cells, without taps and fill, unless the record says otherwise).

============================= ============ ======== ===== ====== ======== === ======= ============================
Run                           Stage        WNS      TNS   Hold   Overflow DRC Area    Record
============================= ============ ======== ===== ====== ======== === ======= ============================
tile, ENTRIES 32              synthesis    +9       0     n/a    n/a      n/a 2,025   synth_first.rst
top, ENTRIES 32               synthesis    +22      0     n/a    n/a      n/a 1,205   synth_first.rst
tile, ENTRIES 40              synthesis    +10      0     n/a    n/a      n/a 2,509   synth_first.rst
tile, ENTRIES 32              global route +58.3    0     -11.6  0        n/a n/a     tile_place.rst
tile, ENTRIES 40              global route +33.0    0     -11.5  9        n/a 2,809   tile_place.rst
top, first floorplan          global route n/a      n/a   n/a    19,030   n/a n/a     top_place.rst
top, wakeup by column         global route +2.7     0     +27.5  13       n/a n/a     top_place.rst
tile, routed                  route        +24.1    0     +8.3   4        0   3,071   tile_route.rst
tile, sign-off                sign-off     +34.4    0     +8.0   n/a      0   3,048   tile_route.rst
top, routed                   route        +26.7    0     +5.4   10       0   2,364   top_route.rst
top, sign-off                 sign-off     +51.7    0     +7.7   n/a      0   2,297   clean_rebuild.rst
top, ECO hold margin 15 ps    sign-off     +52.2    0     +16.8  n/a      0   2,393   clean_rebuild.rst
tile, rehearsal ``0401aae``   sign-off     +36.9    0     +7.1   n/a      0   3,069   closure.rst
top, rehearsal ``0401aae``    sign-off     +51.4    0     +16.8  n/a      0   2,445   closure.rst
tile, release 1.0 ``4dd1439`` sign-off     +36.9    0     +7.1   n/a      0   3,069   release.rst
top, release 1.0 ``4dd1439``  sign-off     +51.4    0     +16.8  n/a      0   2,445   release.rst
top, ECO 1 stage, first run   route        -27.2    -27.2 +17.5  n/a      0   n/a     eco1.rst
top, ECO 1 stage              route        +18.5    0     +17.5  11       0   n/a     eco1.rst
top, ECO 1                    sign-off     +51.1    0     +16.8  n/a      0   2,441   eco1.rst
tile, release 1.1 ``525f362`` sign-off     +36.9    0     +7.1   n/a      0   3,069   release_1.1.rst
top, release 1.1 ``525f362``  sign-off     +51.1    0     +16.8  n/a      0   2,441   release_1.1.rst
tile, 900 MHz, stitched       placement    +59.3    0     -9.7   n/a      n/a 2,834   grade900.rst
top, 900 MHz                  placement    -2.5     -5.1  +20.3  n/a      n/a n/a     grade900.rst
tile, 900 MHz, first          sign-off     +30.8    0     +9.8   n/a      0   3,053   grade900.rst
top, 900 MHz, first           sign-off     +28.1    0     +16.8  n/a      0   2,388   grade900.rst
tile, 900 MHz, SLVT recovered sign-off     +23.3    0     +9.8   n/a      0   3,053   grade900.rst
top, 900 MHz, SLVT recovered  sign-off     +9.2     0     +16.7  n/a      0   2,365   grade900.rst
tile, release 1.2 ``99413a3`` sign-off     +23.3    0     +9.8   n/a      0   3,053   release_1.2.rst
top, release 1.2 ``99413a3``  sign-off     +9.2     0     +16.7  n/a      0   2,365   release_1.2.rst
tile, 1.3 gating alone        final        +37.3    0     n/a    n/a      n/a n/a     power.rst
tile, 1.3 recovery            final        +23.1    0     n/a    n/a      n/a n/a     power.rst
top, 1.3 laid out again       final        +25.8    0     +17.3  n/a      n/a 2,554   power.rst
top, 1.3 recovery             final        +26.2    0     +17.3  n/a      n/a 2,554   power.rst
top, 1.3 BUFx2 repeaters      sign-off     +46.5    0     +16.7  n/a      0   2,461   power.rst
tile, release 1.3 ``eafcf0a`` sign-off     +34.2    0     +11.5  n/a      0   3,037   releases.rst
top, release 1.3 ``eafcf0a``  sign-off     +41.1    0     +16.6  n/a      0   2,397   releases.rst
tile, 1.3.1 busy ``47058b3``  sign-off     +34.2    0     +11.5  n/a      0   3,037   releases.rst
top, 1.3.1 busy ``47058b3``   sign-off     +41.1    0     +16.6  n/a      0   2,397   releases.rst
top, 1.4 ``reg_clk`` box      cts          -3.8     n/a   n/a    n/a      n/a n/a     spares.rst
  x 24 to 72 um               global route -29.0    n/a   n/a    508      n/a n/a     spares.rst
top, 1.4 box x 10 to 90 um    global route -8.2     n/a   n/a    99       n/a n/a     spares.rst
top, 1.4 no box               global route +20.7    n/a   n/a    11       n/a n/a     spares.rst
tile, release 1.4 ``730b029`` sign-off     +30.3    0     +11.7  n/a      0   3,077   releases.rst
top, release 1.4 ``730b029``  sign-off     +39.5    0     +16.0  n/a      0   2,488   releases.rst
top, 1.4 ``reg_clk`` region   placed       -14.2    -28.3 n/a    n/a      n/a n/a     spares.rst
  west of tile 1
top, 1.4 ``reg_clk`` strip    placed       +27.3    0     n/a    n/a      n/a n/a     spares.rst
top, 1.4 ``reg_clk`` strip    final        +26.4    0     +17.5  0        0   2,485   spares.rst
tile, release 1.4 ``8fd5be1`` sign-off     +30.3    0     +11.7  n/a      0   3,077   releases.rst
top, release 1.4 ``8fd5be1``  sign-off     +50.7    0     +16.6  n/a      0   2,418   releases.rst
top, 1.4.1 change stage       route        +26.4    0     +17.5  11       0   2,485   regport.rst
top, 1.2.1 change stage       route        +1.9     0     +17.4  12       0   2,432   regport.rst
top, 1.4.1 ``73c5faa``        sign-off     +50.5    0     +16.6  n/a      0   2,418   releases.rst
top, 1.2.1 ``73c5faa``        sign-off     +9.3     0     +16.7  n/a      0   2,365   releases.rst
============================= ============ ======== ===== ====== ======== === ======= ============================

The first synthesis slacks are the synthesis tool's own estimate. The
lever runs of release 1.3 give the flow's own timing of their final
layouts, whose power alone the sign-off command took. The placement and
global-route figures use ideal clocks, and hold before the clock tree is
not a sign-off figure. ``signoff.csv`` holds the figures that
the sign-off command recorded, with the run that recorded them.

Records
-------

======================== ========================================================================
Record                   Contents
======================== ========================================================================
synth_first.rst          first synthesis at full size, cell counts, the choice of ENTRIES
tile_place.rst           tile floorplan, pins, grid, placement and global route
tile_route.rst           tile clock tree, routing, ECO stage, GDS, views and sign-off
signoff_wiq_tile.txt     the check lines of the tile's release sign-off run
top_place.rst            top floorplan, grid, pins, placement and middle band congestion
top_route.rst            top clock trees, routing, ECO stage, GDS, views, IR and sign-off
signoff_wiq_top.txt      the check lines of the top's release sign-off run
clean_rebuild.rst        make signoff from a clean clone, and the faults it found
gate_sims.rst            scan shift, four-state reset and off and on simulations
metrics.rst              flat timing, utilization, SLVT share, skew and insertion delay
closure.rst              the changes for review R15 to R17 and the clean rehearsal run
ir.rst                   the static drop of both levels at SS and TT, added up
release.rst              the release run of 1.0 from a clean clone
eco1.rst                 ECO 1 on the routed top of release 1.0: cone, stage, sign-off and checks
grade900.rst             the 900 MHz grade: stages, worst paths by class, fixes, SLVT, sign-off, checks
release_1.2.rst          the release run of 1.2 from a clean clone
wiq_tile_900.png         the grade's final tile
wiq_top_900.png          the grade's routed top, and ``wiq_top_900_small.png`` at a quarter of the size
release_1.1.rst          the release run of 1.1 from a clean clone
signoff_wiq_top_eco1.txt the check lines of the ECO top's release sign-off run
releases.rst             every release with its commit and release run, the hand-off and CI
power.rst                release 1.3: power by class before and after each lever, the gated share,
                         and release 1.3 against release 1.1; release 1.3.1: the power of the
                         three workloads and the drop measured at workload_busy
signoff_wiq_tile_lp.txt  the check lines of the gated tile's release sign-off run
signoff_wiq_top_lp.txt   the check lines of the release 1.3 top's release sign-off run
wiq_tile_lp.png          the final gated tile of release 1.3
wiq_top_lp.png           the routed top of release 1.3, and ``wiq_top_lp_small.png`` at a smaller size
signoff_wiq_tile_lp_busy the check lines of the busy tile's release sign-off run (release 1.3.1),
.txt                     and ``signoff_wiq_top_lp_busy.txt`` those of the busy top
spares.rst               release 1.4: spare placement and its three top attempts, the spare check,
                         clocks, insertion delay and the power of the spares
wiq_tile_sp_spares.png   the final tile of release 1.4 with the spares marked, and
                         ``wiq_top_sp_spares.png`` the final top
signoff_wiq_tile_sp.txt  the check lines of the four release sign-off runs of release 1.4, with
                         ``signoff_wiq_top_sp.txt``, ``_tile_sp_busy.txt``, ``_top_sp_busy.txt``
regport.rst              releases 1.4.1 and 1.2.1: the register port case, the change on each
                         routed top, its timing and sign-off
signoff_wiq_top_rp.txt   the check lines of the release sign-off runs of the mended tops, with
                         ``signoff_wiq_top_rp_busy.txt`` and ``signoff_wiq_top_rp900.txt``
make_signoff.rst         ``make signoff`` of every configuration, in parts from clean clones, and
                         the power intent of releases 1.0 to 1.4
weaknesses.rst           the known weaknesses that stay open, by release
../doc/commands.rst      every build command, by release
======================== ========================================================================
