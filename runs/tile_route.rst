Bank tile routing and sign-off
==============================

This record takes the bank tile ``wiq_tile`` on from the global placement
of the tile placement record (``tile_place.rst``) to a routed, filled and
signed-off layout with its hand-off views. The netlist is the one of that
record, with ENTRIES at 40, and the outline, pins and power grid are
unchanged. The layout is timed against the constraints of both tile modes
(``wiq_tile_func.sdc`` and ``wiq_tile_shift.sdc``).

.. image:: wiq_tile.png
   :width: 600

Running the flow
----------------

The make include in ``tools/`` names the router and its own options. You
build the stages, the GDS and the views, and then sign off, with::

    make -f tools/pnr_tile.mk tile-final tile-gds tile-views
    make -f tools/pnr_tile.mk tile-picture tile-check tile-equiv
    signoff run signoff/wiq_tile.toml -j 8 --out build/signoff_tile

Each stage reads the database of the one before and keeps its own
``.odb``, ``.def`` and ``.v`` in ``build/tile/``, so a change reruns from
its own stage. The stages from 7_route on also keep the extracted
``.spef``. The whole chain from the floorplan takes about two minutes on 8
threads.

=========== ================ =================================================
Stage       Script           Work
=========== ================ =================================================
5_cts       cts.tcl          port buffers, clock tree, budgets from the tree,
                             setup and hold repair, legalization
6_groute    route_global.tcl global route, repair on the global routes,
                             incremental global route
7_route     route.tcl        detailed route, router and antenna checks,
                             extraction
8_eco       eco.tcl          repair on the extracted parasitics and
                             incremental route, or nothing if nothing fails
9_final     final.tcl        fillers, final database, extraction
=========== ================ =================================================

``flow/tile/gds.py`` streams ``9_final.def`` with the kit's cell layouts to
``build/tile/wiq_tile.gds``. It reads the LEF files by their full paths,
because the platform's technology file names them relative to the DEF and
the vias would be lost, and it copies the pin shapes from datatype 251 to
the drawn datatype 0, so that a wire of the top that ends on a pin joins it
in the layers that the decks read. The views (``wiq_tile.lef`` and
``wiq_tile_ss.lib``, ``_tt.lib``, ``_ff.lib`` in ``build/tile/views``) are
written from 9_final with its SPEF, one corner a session, from the
constraints without ``set_driving_cell``.

Each view carries its own corner's delays. With several corners in one
session, the fast view would take the slow clock-to-output and hide hold
misses at the top. In the views that the release run of 1.1 handed off
(commit ``525f362``), which equal by SHA-256 those that ``make
release-1.0`` handed off from ``757dcb9``, the rising arc from ``clk`` to
``iss_valid`` at the smallest slew and load reads 231.3 ps at SS, 168.4 ps
at TT and 132.0 ps at FF. Over the 64 clock-to-output arcs of the 32 timed
outputs, the tables span 218 to 541 ps at SS, 160 to 372 ps at TT and 126
to 275 ps at FF.

Timing scenes
-------------

From the clock tree on, every stage times six scenes, func and shift at SS,
TT and FF. The constraints are read again once the tree exists, with
``::clock_tree_built`` set, so the port budgets count from the mean clock
arrival at the registers, as at sign-off. Setup binds in func at SS, and
hold in both modes at FF. The stage summaries give the worst figure over
the six scenes, and each stage report gives every scene.

Clock tree
----------

The tree is built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``, with
``BUFx12f`` at the root, and its wires are priced as M5, since the platform
prices clock wires at 51 ohm/um against the 19 ohm/um of M5. The router's
skew bound is set to 25 ps. Sign-off allows the port registers 5% of the
period (58.8 ps) from the mean arrival, and routing was expected to add
about 17 ps to the 12.5 ps that the tree was built with. The tree has 228
buffers for 2,189 registers and 40 clock gates.

``flow/clock_report.tcl`` prints the figures below for each scene. The
insertion delay is the mean over the registers of the midpoint between
early and late arrival, and the skew is the spread of those midpoints. The
spread with derates adds the 5% early and late derates of the constraints.

====== =============== ============== ========= ======================
Corner Insertion (ps)  Range (ps)     Skew (ps) With derates (ps)
====== =============== ============== ========= ======================
SS     153.0           143.0 to 163.4 20.4      49.0
TT     113.3           106.7 to 121.0 14.4      35.2
FF     90.8            84.0 to 98.4   14.4      30.0
====== =============== ============== ========= ======================

These are the routed and extracted figures of 9_final. At 5_cts, on
estimates, the skew was 13.3, 10.9 and 10.0 ps. Sign-off reads a latency
of 151.4 ps and a skew of 19.9 ps at SS, and the largest clock slew at a
register is 25.0 ps at TT (limit 60 ps).

Results
-------

================ ======== ======== ========= ======== ===== ======== ===== ===========
Stage            WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Area     SLVT  Utilization
================ ======== ======== ========= ======== ===== ======== ===== ===========
4_groute         +33.0    0        -11.5     9        n/a   2,809.4  3.8%  53.9%
5_cts            +30.5    0        +10.1     n/a      n/a   3,030.3  1.8%  58.1%
6_groute         +17.6    0        +10.5     4        n/a   3,071.3  2.0%  58.9%
7_route          +24.1    0        +8.3      n/a      0     3,071.3  2.0%  58.9%
8_eco            +24.1    0        +8.3      n/a      0     3,071.3  2.0%  58.9%
9_final          +24.1    0        +8.3      n/a      0     3,071.3  2.0%  58.9%
sign-off         +34.4    0        +8.0      n/a      0     3,047.8  n/a   58.9%
================ ======== ======== ========= ======== ===== ======== ===== ===========

Area is in um2 and counts cells and taps, without fillers (sign-off
leaves the taps out too). Overflow is in
tracks after global routing, and DRC counts the violations that the
router's checker leaves. 4_groute is timed at SS in func with ideal clocks,
the later stages over the six scenes. Up to 6_groute the wires are
estimated, from 7_route on they are extracted. The netlist has 21,683
cells at 9_final against 19,782 at 4_groute: 337 port buffers, 228 clock
buffers and 1,155 hold buffers came in, and repair took some out again.

Setup on the extracted routes is 6.5 ps better than on the global routes,
and sign-off reads it another 10.3 ps better than the extraction of the
flow. Detailed routing does not repeat to the last picosecond on 8 threads.
Two runs of the whole chain, equal up to 6_groute, ended at +22.3 and
+24.1 ps at 7_route, and at +30.5 and +34.4 ps at sign-off.

Hold
~~~~

Once the tree was built, 1,330 endpoints missed hold or lay within the 10
ps margin, the worst by 28.3 ps::

    hold repair: 1330 endpoints, WNS -28.3 ps, TNS -2,128.2 ps
    after:       1155 buffers (+3.2% area), WNS +10.1 ps

Most of them are inputs that reach a register without logic
(``age_upper``, the write port and ``scan_in`` into the first SI of each
chain), whose minimum input delay of 0 counts from the mean clock arrival,
so a register whose clock comes later than the mean misses by its own
lateness, the 8 ps hold uncertainty and its hold time. The rest are scan
links from QN to SI at FF. The margin of 10 ps leaves room for the
difference between the flow's extraction and sign-off's, and for the top,
where the tile is timed by its views. At sign-off the least hold slack is
8.0 ps at FF, on a scan link.

Port buffers
~~~~~~~~~~~~

Sign-off wants a buffer between every switching port and the logic inside.
The first run had none, and at its 6_groute 128 ports met logic straight,
mostly ``wk_tag`` bits, whose inverter at the pin shares the net with
comparators, and ``rst``, ``rpt_valid`` and ``scan_out`` (``scan_en`` and
``scan_mode`` are constant in both modes and are not judged). The tree
stage now puts a buffer on every input and output port before the tree is
built (305 inputs and 32 outputs), and the repairs are told to keep them.
Setup at 5_cts did not suffer, +30.5 ps with the buffers against +27.9 ps
without.

Global route
~~~~~~~~~~~~

The first global route after the tree ends with 20 tracks over the derated
capacity, and the incremental route after repair with 4, on 4 gcell edges
that all have free tracks. Detailed routing then closes from 3,755
violations to none in its sixth iteration, in 11 to 16 s. Two trials did
not reach zero overflow either.

=============================================== ======== ==================
Run of 6_groute                                 Overflow WNS at 6_groute (ps)
=============================================== ======== ==================
as in the flow                                  4        +17.6
a full global route again after repair          28       +16.7
layer adjustment 0.20 in place of 0.25          2        +23.0
=============================================== ======== ==================

Repair after routing
~~~~~~~~~~~~~~~~~~~~

Nothing fails after routing, so 8_eco prints that it has nothing to repair
and keeps 7_route unchanged. The repair branch was tried once in a scratch
folder with a setup margin of 40 ps. It resized 149 cells, added 208 hold
buffers, routed 665 nets again to zero violations and ended at +39.6 ps of
setup and +12.2 ps of hold. The tool's own lines of these runs are in
``tools/logs/tile_route.txt``.

Antennas
~~~~~~~~

The antenna check after routing finds nothing, but this proves little,
because the kit's technology LEF gives no antenna rules. Sign-off marks
its antenna check N/A for the same reason.

Sign-off
--------

The run on 9_final (``build/signoff_tile``) ends in SIGNOFF FAIL. Every
check of the layout, timing, logic and decks passes, and gatesim, power and
ir fail for one fault of the testbench, described under `What failed`_.

=========== ====== ============================================================
Check       Result Figure
=========== ====== ============================================================
slack       pass   setup +34.4 ps (func, SS, ``wk_tag[25]``), hold +8.0 ps (FF)
clocks      pass   port skew 10.3 ps at SS (limit 58.8), clock slew 25.0 ps
electrical  pass   no slew or load over its limit, every port buffered
placement   pass   legal, farthest cell 12.4 um from a tap (limit 30)
routing     pass   0 violations, 0 opens, 0 shorts, 185,612 um of wire
grid        pass   both supplies fed and connected
drc         pass   258 rules on 36 of 64 windows
lvs         pass   0 opens, 0 shorts, 343 ports labelled, every well tapped
equiv       pass   2,189 registers and 28 outputs equal to the netlist
gatesim     fail   final netlist, every test, at clk cycle 8
power       error  the workload fails on the final netlist
ir          error  the workload fails on the final netlist
=========== ====== ============================================================

Some lines of the report::

    pass setup/func/SS 0.034385 ns (at least 0), wk_tag[25] to g_entry[0].u_entry.src0_ready_q$_DFF_P_/D
    pass hold/func/FF 0.008012 ns (at least 0), g_entry[18].u_entry.op_class_q[2]$_DFF_P_/QN to g_entry[21].u_entry.payload_idx_q[1]$_DFF_P_/SI
    pass port_skew/func/SS/clk 0.010264 ns (at most 0.0588), g_entry[36].u_entry.group_q[1]$_DFF_P_/CLK at 0.1616, mean 0.1514
    pass port_buffers 0 ports meet logic with no buffer or pad between
    pass rules 0 violations
    note 21812 markers lie in 11 rules that stock blocks break too, and are not judged
    pass opens 0 of 21990 nets open
    fail final/test=workload fails from seed1, seed2, seed3, ones: BENCH FAIL, after: run workload: clk cycle 8: scan_out expected 0, got b

The figures of this run are recorded in ``runs/signoff.csv``.

What failed
-----------

The testbench compares the top's ``scan_out`` with 0 on every cycle
(``check_clk`` in ``tb/wiq_tb.sv``). In the RTL the tile ties its
``scan_out`` low, but in the final netlist each chain ends on the QN of its
last flop, so every gate-level test fails at cycle 8. The power and IR
checks need the workload to pass on that netlist and do not run. The fix is
to drop that compare from the testbench.

A copy of the testbench without the compare, in a scratch folder, passed
all eleven tests on the synthesized and on the final netlist, and gave
these figures on the final layout:

============ ========================== =======
Figure       Value                      Limit
============ ========================== =======
power        8.57 mW (TT, func)         none
IR drop VDD  0.373% (2.61 mV)           0.5%
IR drop VSS  0.369% (2.58 mV)           0.5%
============ ========================== =======

The routed netlist before fill (``8_eco.v``) is proved equal to the RTL by
the equivalence job of ``tools/`` with ``scan_en`` held at 0
(``tile-equiv``).

Not checked: the deck ran on 36 of 64 windows, and antennas have no rules
in the kit.

Open points
-----------

- The testbench's ``scan_out`` compare must go before gatesim, power and IR
  can pass at sign-off.
- Global routing ends with 4 tracks of overflow on edges that have free
  tracks. Detailed routing is clean, but the figure is not zero.
- The hold margin costs 1,155 buffers and 3.2% of the area. The top's flat
  timing will show whether 10 ps is more than the tile needs. Most of
  these buffers sit behind inputs whose minimum delay of 0 counts from the
  mean clock arrival. A minimum input delay that the top can guarantee
  would save most of them.
- The skew grows from 13 ps on estimates to 20 ps once routed. The tree's
  nets are held only to the LEF's spacing at sign-off, not to their
  non-default rule.
- The views carry the latency of the routed tree, about 150 ps at SS. The
  top must be balanced to these views, not to the placement ones.
