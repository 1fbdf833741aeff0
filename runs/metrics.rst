Project measurements
====================

Sign-off judges each level on its own, so the targets that span the
hierarchy or that it does not measure are held by the project's own
scripts: flat timing of the whole block, the tile's starting utilization and
the top's channels, the SLVT share, and the clock skew and insertion delay
of each level. This record gives the rules, what each script read, and the
figures of the first runs on the tile's final layout, the top's global
route and a routed trial of the top. The targets are those of the specification ("Whirligig-IQ
specification", sections Floorplan and Timing budgets) and of the
constraints document ("Top port budgets").

Running the measurements
------------------------

You run all four from the project's root. Each target prints its figures as
it goes, ends with PASS or FAIL, and exits non-zero on FAIL, so ``-k`` shows
every figure in one call::

    make -k metrics
    make -k metrics METRICS_SOURCE=layout
    make metrics-flat

By default the targets read the sign-off output folders
``build/signoff_tile`` and ``build/signoff_top`` (``layout/final.def``,
``layout/final.v``, ``parasitics/SS.spef`` and ``parasitics/FF.spef``, and
``report.json``). With ``METRICS_SOURCE=layout`` they read the layout folders
instead: the tile's ``9_final`` stage with its extracted SPEF, and the top's
latest stage, from which ``flow/flat_estimate.tcl`` writes a netlist and a
SPEF estimated from the global routes. A top stage with its own extracted
SPEF is timed with that SPEF, and the clocks are propagated once the top's
clock tree stage exists. ``tools/README.rst`` names the tool that runs each
script. Results and logs go to ``build/metrics/<source>/``.

=================== ====================================== =====================================
Target              Script                                 Reads
=================== ====================================== =====================================
``metrics-flat``    ``flow/flat_timing.tcl``,              both levels' netlists and SPEF, the
                    ``scripts/metrics/flat_timing.py``     top's SDC of func and vecoff
``metrics-util``    ``scripts/metrics/utilization.py``     the tile's floorplan and final DEF,
                                                           the top's DEF, the tile's LEF
``metrics-slvt``    ``scripts/metrics/slvt_share.py``      both levels' final DEF
``metrics-clock``   ``flow/clock_metrics.tcl``,            both levels' DEF and SPEF, the SDC
                    ``scripts/metrics/clock_skew.py``      of func, the limits files
=================== ====================================== =====================================

Rules
-----

Flat timing links the top's netlist over the tile's, reads the top's SPEF
and the tile's SPEF once for each of ``u_tile0`` to ``u_tile7`` (``read_spef
-path``), and reads the top's SDC with its 5% derates and its uncertainty of
35 ps for setup and 8 ps for hold. One session times each mode (func,
vecoff) and corner: setup and hold at SS, hold at FF. It passes when all of
the following hold.

* Setup WNS at SS and hold WNS at SS and FF are not negative.
* No path group below is over its budget.
* The clocks are propagated, and every loaded net has parasitics.
* The top's own sign-off report gives its setup and hold slack for the
  comparison.

The budget of a path group is the time it has inside the block, which is
the period less the outside share of its port and the setup uncertainty.
The time a group uses is its budget less its worst slack, so it counts from
the mean clock arrival, as the port budgets do.

============== =============================================== ==========
Group          Paths                                           Budget
============== =============================================== ==========
wakeup         ``wk_*`` ports through the tiles' ``wk_*`` pins 729.4 ps
issue          tiles' ``iss_*`` pins to the ``iss_*`` ports    788.2 ps
write port     through the tiles' ``wr_*`` pins                1141.0 ps
age            through the tiles' ``age_upper`` pins           1141.0 ps
issue report   from the tiles' ``rpt_*`` pins                  1141.0 ps
dispatch       from the ``disp_*`` ports                       611.8 ps
credits        to the ``cred_*`` ports                         611.8 ps
============== =============================================== ==========

The dispatch budget includes the setup time of the dispatch register. Its
data arrival counted from the port is printed beside it, to compare with the
roughly 597 ps that are left before setup.

The tile's starting utilization is the area of its cells and taps over the
area of its rows at the floorplan, fillers left out, and must lie within one
point of 52%. The final utilization is printed for the record. At the top,
every gap between two tiles, between the tile rows, and between a tile and
the die edge must be at most 12 um. Band utilization is the cell area over
the row area in each band and in the south row's channels. It is printed
without a limit.

The SLVT share counts logic cells, without taps, fillers and decaps. It must
be at most 32% in the tile, in the top, and in the whole block (the top's
own cells and eight copies of the tile's).

Clock skew is the spread of register clock arrivals of one clock at one
level, each arrival taken midway between its early and late value, as
``flow/clock_report.tcl`` of the tile flow measures it. Skew must be
at most 5% of the clock's period in func, 58.8 ps for ``clk`` and 200 ps for
``reg_clk``, at SS and at FF. The tile budgets keep 60 to 120 ps of margin
for the skew between the bands and the tiles, and 5% stays inside the least
of it. Insertion delay, the spread with derates, the largest leaf fanout and
the offset of the tiles' registers from the top's are printed without a
limit.

Release layouts
---------------

``make release`` of commit ``4dd1439`` ran every measurement on the layouts
of both levels' release sign-off runs (``build/signoff_tile`` and
``build/signoff_top``). All six pass. The figures equal those of the clean
rehearsal run of ``0401aae`` (closure record). The sections after this one
describe the first runs, on earlier layouts.

=================== ============================================== ======
Measurement         Figures                                        Result
=================== ============================================== ======
utilization         tile 51.7% at the floorplan and 59.3% final,   PASS
                    channels 10.044 um, bands 11.88 um
SLVT share          tile 1.5% (327 of 22,123), top 15.7% (2,889    PASS
                    of 18,416), block 2.8%
clock skew          tile 23.5 ps at SS (158.5 ps insertion), 20.0  PASS
                    ps at FF (93.4 ps); top clk 16.2 ps (326.8
                    ps), 14.5 ps at FF (199.1 ps); reg_clk 3.4 ps
                    (84.3 ps); tile pins at 160.7 ps, tiles'
                    registers 7.6 ps before the top's mean
flat timing         setup +68.8 ps at SS, hold +22.2 ps at SS and  PASS
                    +5.2 ps at FF, func and vecoff
placed instances    tile 22,123 (22,929 with taps), top 18,416     PASS
                    (20,688), block 195,400 (204,120); synthesized
                    18,317, 9,905 and 156,441
drop sums           SS and TT, every tile within the shares and    PASS
                    the 3% at 1.25 times the power (runs/ir.rst)
=================== ============================================== ======

Flat hold at FF (+5.2 ps) is 1.9 ps below the tile's own figure (+7.1 ps).
The cause was not traced further, since both are positive. ``make cells`` counts
logic cells of each final layout, with taps beside them and fill left out,
and fails if the top does not hold eight tiles. ``make drop`` is described
in the IR record.

Results
-------

The tile was measured on its final layout (``build/tile/9_final`` and the
tile's sign-off folder, which holds the same layout). The top was measured
on two databases, because no top sign-off run exists yet:

* ``build/top/5_groute``, the global route of the top flow, which has no
  clock tree. Flat timing on it runs with ideal clocks and parasitics
  estimated from the global routes.
* ``build/top_be/run1/8_route``, a routed trial of the top with its clock
  tree and extracted SPEF, which still has 3,228 router violations. Flat
  timing on it runs with propagated clocks.

The trial was measured with ``TOP_LAYOUT=build/top_be/run1``.

================= ============================== ================== ======
Tile measurement  Figure                         Limit              Result
================= ============================== ================== ======
start utilization 51.7% (2,692.4 of 5,212.5 um2) 52% within 1 point PASS
final utilization 58.9%                          none               --
SLVT share        2.0% (431 of 21,683 cells)     32%                PASS
``clk`` skew, SS  18.8 ps, insertion 152.2 ps    58.8 ps            PASS
``clk`` skew, FF  14.3 ps, insertion 90.7 ps     58.8 ps            PASS
================= ============================== ================== ======

==================== ==================== ================== ========= ======
Top measurement      ``5_groute``         trial ``8_route``  Limit     Result
==================== ==================== ================== ========= ======
widest channel       11.880 um (bands)    11.880 um (bands)  12 um     PASS
column channels      9.990 um             10.044 um          12 um     PASS
SLVT share, top      15.6% of 17,350      14.6% of 17,784    32%       PASS
SLVT share, block    3.2% of 190,814      3.2% of 191,248    32%       PASS
``clk`` skew, SS     8,008.7 ps (no tree) 211.5 ps           58.8 ps   FAIL
``clk`` skew, FF     7,256.8 ps (no tree) 134.1 ps           58.8 ps   FAIL
``reg_clk`` skew, SS 26.4 ps              2.3 ps             200 ps    PASS
flat timing          ideal clocks         slack all positive see Rules FAIL
==================== ==================== ================== ========= ======

``metrics-util`` and ``metrics-slvt`` pass on both databases.
``metrics-clock`` fails on the top's ``clk`` skew, and ``metrics-flat``
fails because no top sign-off report exists to compare with, and on
``5_groute`` also because its clocks are ideal. Against the sign-off folders
alone all four fail, because the top has no sign-off output yet.

Band utilization on ``5_groute`` is 21.2% in the south band, 31.1% in the
middle band and 29.2% in the south row's channels, by area of rows (18.9%,
28.2% and 34.2% on the trial). The tile's clock figures come from the
sign-off folder's SPEF and match the tile's own sign-off report
(``clock_latency_ns`` 0.1522, ``clock_skew_ns`` 0.0188). The layout's own
SPEF gives 154.2 ps and 19.2 ps at SS.

On the trial the top's ``clk`` reaches its registers between 244.7 and
456.2 ps at SS (mean 306.1 ps), and the tiles' clock pins at 364.2 ps on
average. With 154.2 ps inside, the tiles' registers are clocked 212.2 ps
after the mean of the top's (127.6 ps at FF), which is more than the 60 to
120 ps of skew that the tile port budgets allow for. Flat timing below still
meets every budget, so this is a finding for the top's clock tree rather
than a timing failure.

Flat timing
-----------

Every tile is timed with the tile's ``9_final`` netlist and SPEF. Setup WNS
and TNS are at SS, hold WNS at the corner of the session.

========= ============= ========= ============= =============
Session   Setup WNS     Setup TNS Hold WNS      Hold in tiles
========= ============= ========= ============= =============
func SS   +32.0 (+47.7) 0 (0)     +22.2 (+27.5) +26.0 (+39.8)
vecoff SS +35.0 (+47.7) 0 (0)     +22.2 (+27.5) +26.0 (+39.8)
func FF   not timed     not timed +8.3 (+7.4)   +8.3 (+14.7)
vecoff FF not timed     not timed +8.3 (+7.4)   +8.3 (+14.7)
========= ============= ========= ============= =============

The first figure is the trial with propagated clocks, the one in
parentheses ``5_groute`` with ideal clocks. All times are in ps.

============ ====== ===== ====== ====== ===========================================
Group        Budget Used  Slack  Ideal  Worst endpoint on the trial
============ ====== ===== ====== ====== ===========================================
wakeup       729.4  679.0 +50.4  +73.3  ``u_tile4/g_entry[0].u_entry.src0_ready_q``
issue        788.2  328.6 +459.6 +489.7 ``iss_dst_tag[13]``
write port   1141.0 892.8 +248.2 +306.7 ``u_tile3/u_alloc.alloc_q[23]``
age          1141.0 671.8 +469.2 +574.1 ``u_tile3/age_q[95]``
issue report 1141.0 787.3 +353.7 +181.8 ``u_credit.withheld_q[3][4]``
dispatch     611.8  579.8 +32.0  +47.7  ``u_group_count.count_q[5][13][2]``
credits      611.8  336.2 +275.6 +303.0 ``cred_return[3]``
============ ====== ===== ====== ====== ===========================================

The groups are timed in func at SS. The ideal column gives the slack on
``5_groute`` with ideal clocks.

On the trial the dispatch data reaches its register 532.3 ps after the port,
against the roughly 597 ps left before setup, and dispatch is the worst
setup path of the block. The wakeup path uses 679.0 of its 729.4 ps. At FF
the closest boundary hold is on the write port (+33.3 ps, +61.6 ps with
ideal clocks), then issue (+62.1 ps) and issue report (+70.5 ps). The worst
hold of the block at FF, +8.3 ps, lies inside the tiles on a scan input
(``g_entry[21].u_entry.payload_idx_q[1]``), where the tile's own sign-off
finds +8.2 ps. The tile's own sign-off gives +30.5 ps setup. The top's own
sign-off slack, which the flat run must be compared with, does not exist
yet.

At a tile pin the timer adds the two levels' SPEF segments into one net. On
``iss_payload_idx[5]`` of ``u_tile0``, 0.349 fF of wire inside the tile and
0.192 fF at the top give the 0.542 fF that the flat run loads the tile's
output buffer with.

The func SS session on ``5_groute``, run in ``sta`` in place of the router,
gave setup WNS +47.9 ps, the same hold WNS and group slacks within 7 ps of
setup, and took 108 s against 9 s.

Seen to fail
------------

Each script was given a bad input once. The bad layouts were made in
``build/metrics/bad/`` from copies of the real ones.

=================== =========================================== ================================================
Script              Bad input                                   Result
=================== =========================================== ================================================
utilization         the tile's routed DEF as its floorplan      FAIL, 58.9% is off the 52% target
utilization         ``u_tile1`` moved 2.5 um east               FAIL, a channel of 12.490 um is over 12 um
utilization         a top DEF that does not exist               FAIL, missing input
slvt_share          every LVT cell of the tile made SLVT        FAIL, tile 100.0%, block 92.3%
slvt_share          a tile DEF cut off in its components        FAIL, 35,739 components of 99,631
clock_skew          the top's ``5_groute``, which has no tree   FAIL, ``clk`` skew 8,008.7 ps
clock_skew          the sign-off folders, top missing           FAIL, missing figures of the top
flat_timing         the tile's synthesized netlist with its     FAIL, 7,154 loaded drivers have no parasitics
                    routed SPEF
flat_timing         a tile SPEF that does not exist             FAIL, no figures for the SS sessions
flat_timing         a router that is not installed              FAIL, no figures for any session
flat_timing         figures with two lines taken out            FAIL, the figures ``hold_wns`` and
                                                                ``setup_age_slack`` are missing
=================== =========================================== ================================================

Every session writes its figures to a temporary file and renames it only at
the end, and make deletes the old figures first, so a session that stops
halfway leaves no figures behind.

Not measured
------------

* Flat timing on the top's sign-off output, compared with the top's own
  sign-off slack. This is the run that can pass. The propagated run above
  is on a trial whose routing is not clean.
* The top's clock skew on the top flow's own routed stage.
* The shift mode and the TT corner in flat timing.
* Band utilization has no limit, so it is only recorded.
* The vecoff runs time the vector row as if clocked. Its clock is stopped
  by registers, not by case analysis, so the timer still sees the row
  clock.
