ECO 1: a reserve of one free group for cred_hold
=================================================

In release 1.0, ``cred_hold`` rises while fewer than two groups are free, so
at most 15 of the 16 dispatch groups are ever live (review R14). ECO 1 raises
it only when no group is free, which the review after the first sign-off
found safe. The change came after RTL freeze, so it went into the routed top
of release 1.0 as a functional ECO, with the tile and the frozen design
untouched. The result is the top of release 1.1.

The patch
---------

``eco/eco1_rtl.patch`` changes one assignment in ``wiq_group_alloc``. The
next state of ``cred_hold_q`` becomes "no bit set" of the free list with and
without an allocation, where it was "fewer than two bits set", and the
function ``fewer_than_two`` goes away. The testbench patch
``eco/eco1_bench.patch`` changes the model, the cases and the testbench with
it (doc/verification.rst, ECO 1). ``make eco1-src`` applies both to a copy of
the sources in ``build/eco1/src``. The released files and the lock are not
touched.

The cone
--------

The patched RTL is synthesized by the frozen synthesis script, run from the
root of the copy (9,882 cells against 9,905 for release 1.0). The fan-in cone
of ``cred_hold_q`` in the patched netlist holds 344 gates back to registers
and ports. Most of them compute functions that the layout of release 1.0
already has, such as the free list with and without an allocation, but with
other gate and net names, since synthesis restructures logic around a
change.

``scripts/eco_cone.py`` therefore simulates the patched netlist and the
frozen layout netlist on the same random words at every register output,
port and tile output, and walks the cone from the register's D pin back to
the first nets whose word equals a net of the layout. The gates above that
cut are the cells to add. The result is 37 cells, listed in
``build/eco1/top/eco1_cone.tcl``. The sign-off equivalence check then proves
the final netlist against the patched synthesis, so a false match cannot pass
unseen.

============================================== =========
Cone of ``cred_hold_q``                        Cells
============================================== =========
patched synthesis, back to registers and ports 344
matched gate for gate against release 1.0      165 new
matched by function against the 1.0 layout     37 new
1.0 layout, back to registers and ports        564
1.0 layout, cells that fed only this register  83
============================================== =========

The ECO stage
-------------

``flow/eco/eco1.tcl`` reads ``build/top/10_final.odb`` and writes its results
under the frozen stage names in ``build/eco1/top``, so that the final stage,
the GDS merge and the views of release 1.0 run on it unchanged. It

1. removes the fillers and notes every net's pins,
2. creates the 37 cells and their nets and connects them to the layout's nets,
3. moves the D pin of ``cred_hold_q`` onto the new cone,
4. sweeps, from the old D net backwards, every logic cell left without a load
   (83 cells, registers, tiles and kept cells excepted),
5. starts each new cell at the middle of the cells it connects to, and
   legalizes the new cells with every other cell locked,
6. times every mode at SS and FF on estimated wires and repairs the new cells
   alone, with every cell and net of release 1.0 held,
7. routes the nets whose pins changed again (global route incremental, then
   detailed route), and
8. saves ``9_eco`` before extraction and times the result.

The frozen final stage then refills the rows and extracts, and the frozen
views and GDS scripts run on ``build/eco1/top``. The views are written one
corner a session, so each keeps its own delays. In the views that the release
run of 1.1 handed off, the smallest entry of any clock-to-output table of the
top reads 173.4 ps at SS, 126.2 ps at TT and 98.0 ps at FF. ``make eco`` runs
the whole sequence, building the 1.0 databases first where they are missing.
The stage takes about two minutes with four threads.

The tool messages of the stage are kept in the tools folder
(``logs/eco1.txt``). The repair worked on the 60 endpoints below its 20 ps
margin (worst +6.2 ps on estimated wires) and took its changes back, because
timed in full they ended worse than they began. No cell was resized or
buffered.

The new cells find no room next to ``cred_hold_q``, which sits in the channel
between tiles 1 and 2 (x = 156.5 um, y = 44.0 um). Legalization put twelve of
them more than 12 rows from their start, up to 40.8 um, most in the south
band. The router left no violation.

::

   eco1: added 37 cells
   eco1: moved u_group_alloc.cred_hold_q$_SDFF_PP1_/D from net6087 to eco1_n09897
   eco1: removed 83 cells without a load
   eco1: placed: setup 6.2 ps, hold 17.0 ps
   eco1: 95 nets to route again
   eco1: 0 violations left by the router
   eco1: 37 cells added, 83 removed, 0 resized, 0 moved

Before and after
----------------

The 1.0 column is the release run of ``4dd1439``. The ECO column is the
sign-off run of the ECO configuration on the layout of ``make eco``. Power
and drop at TT come from each configuration's run at the typical corner
(``-D power_corner=TT --only power,ir``). Slack is the worst of each mode and
corner in ps, and drop is the top's share at the workload's power.

=========================== ================== ==================
Figure                      Release 1.0        ECO 1
=========================== ================== ==================
cells added                 n/a                37
cells removed               n/a                83
cells resized, moved        n/a                0, 0
nets rerouted               n/a                248
placed cells (top)          18,416             18,370
cell area (top)             2,445.5 um2        2,440.9 um2
setup func at SS            +51.4              +51.1
setup vecoff at SS          +51.4              +51.1
setup shift at SS           +5,287.0           +5,286.7
setup func at FF            +326.2             +311.4
setup vecoff at FF          +326.2             +311.4
setup shift at FF           +5,561.8           +5,561.7
hold func at SS             +43.6              +43.6
hold vecoff at SS           +43.6              +43.6
hold shift at SS            +43.6              +43.6
hold func at FF             +16.8              +16.8
hold vecoff at FF           +16.8              +16.8
hold shift at FF            +16.8              +16.8
power at SS, TT             67.791, 78.848 mW  67.793, 78.851 mW
drop VDD at SS, TT          1.605%, 1.503%     1.605%, 1.503%
drop VDD_VEC at SS, TT      1.079%, 1.022%     1.079%, 1.022%
drop VSS at SS, TT          1.699%, 1.526%     1.699%, 1.526%
``cred_hold_q`` D at SS     +144.6             +73.2
``cred_hold_q`` D at FF     +334.5             +311.4
clock skew (clk, top)       16.2               16.2
DRC violations              0                  0
DRC stock markers           122,553            122,643
wire length                 306,437 um         308,076 um
=========================== ================== ==================

The worst setup path of the top is not in the cone and moved by 0.3 ps. The
path into ``cred_hold_q`` lost 71 ps at SS and 23 ps at FF, where it is now
the worst, since its new cells lie in the south band. It keeps 73 ps at SS.

Sign-off
--------

``signoff run signoff/wiq_top_eco1.toml -j 8 --record`` on that layout, with
the tile's release 1.0 run in ``build/signoff_tile``, gave SIGNOFF PASS: 30
checks passed, and antenna, rebuilt, faults and record had nothing to judge
(record wrote the run's 15 main figures to ``signoff.csv``). The lines that
bear on the ECO::

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  frozen       7 of 7 items passed, 94 s
           note: placement: frozen.except allows 83 changes
   PASS  rtl          6 of 6 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 1025 s
           note: survivor 2 (all): rtl/wiq_clock_gate.sv:10: u_tile4.g_entry[0].u_entry.u_payload_gate.clk inverted ...
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_issue_rate=8 bench_live_groups=16 synth_cells=9882 ... power_mw=67.793 ...
            setup_slack_ns=0.051088 hold_slack_ns=0.016791
   SIGNOFF PASS wiq_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check kept ports, pins, pin order, outline and clock tree
unchanged, and the placement of every start cell but the 83 listed. Its
figures meet the ECO's own goals.

============== ====== ======== ===============================================
Goal           Bound  Measured Derivation
============== ====== ======== ===============================================
cells_added    <= 37  37       the gates of the patched cone above the cut
cells_removed  <= 83  83       the cells of the 1.0 layout that fed only the
                               old next state of ``cred_hold_q``
cells_moved    <= 0   0        every start cell locked
cells_resized  <= 0   0        every start cell held during the repair
live groups    >= 16  16       ``FIGURE live_groups`` of the ``groups`` run
============== ====== ======== ===============================================

The same configuration at TT (``-D power_corner=TT --only power,ir``, with
the tile's typical run) passed power and ir: 78.85 mW, against 78.85 mW for
release 1.0.

Own checks
----------

``make eco1-checks`` ran the project's own checks on the ECO layout, with the
tile's release 1.0 layout and sign-off where they need the tile. Every one
passed.

=========================== ====== ===========================================
Check                       Result Figures (release 1.0 in parentheses)
=========================== ====== ===========================================
flat timing                 PASS   setup +64.2 ps at SS (+68.8), hold +22.2 ps
                                   at SS and +5.1 ps at FF (+5.2)
utilization and channels    PASS   tile 51.7%, channels 10.044 um, bands
                                   11.88 um, middle band 31.5% of its rows
SLVT share                  PASS   top 15.7%, block 2.8%
clock skew                  PASS   top 16.2 ps at SS, tile 23.5 ps
placed instances            PASS   top 18,370 (18,416), block 195,354
                                   (195,400), 204,074 with taps
drop sums at SS and TT      PASS   worst tile sum 1.445% at SS, 1.806% at
                                   1.25 times the power, as in 1.0
UPF check, bad inputs       PASS   32 of 32 outputs clamped in each vector
                                   tile, 6 of 6 bad inputs fail
bad off sequence            PASS   ``isobusy`` fails at the clamp check on
                                   the ECO testbench
scan shift                  PASS   4 tile chains, 11 top chains
four-state reset            PASS   both levels
four-state off and on       PASS   1,442 cycles, no unknown past the clamps,
                                   279 to 293 ops a bank after the row came
                                   back
off and on, clamps open     PASS   the testbench fails on unknowns
layout checks               PASS   9 of 9, the middle band from the ECO's
                                   incremental global route (0 tracks)
cone check                  PASS   every register of the final netlist takes
                                   the patched next state on 4,096 random
                                   words; the check fails on the 1.0 top
=========================== ====== ===========================================

The drop is that of release 1.0 to the fourth digit: VDD 1.605%, VDD_VEC
1.079% and VSS 1.699% at the top at SS, and 1.503%, 1.022% and 1.526% at TT.
The power of the workload rose by 2 uW at SS.

Release 1.0 rebuilt
-------------------

``make signoff`` must still rebuild release 1.0. Its final DEFs must equal
those of the release run, whose SHA-256 digests are kept in
``eco/release_1.0_defs.sha256``:

=========================== ================================================================
File                        SHA-256 of the release run of ``4dd1439``
=========================== ================================================================
``build/tile/9_final.def``  ``0ae0c5418cf552ff995e21aa46af488dc31ffb1f747ec5ff5c641686d5f6ea29``
``build/top/10_final.def``  ``8795a17d135a170a15cca4bf883b2c2707b835bc696c5f62e1c2a548f3282c34``
=========================== ================================================================

``make eco1-frozen-check`` compares them, and ``make release`` runs it after
the build. It was seen to fail with the ECO top's DEF in place of the 1.0
top's (``build/top/10_final.def: FAILED``).

``make release-1.0 THREADS=8``, the release recipe of 1.0, was also run in a
fresh clone of ``757dcb9`` (the sources of release 1.1 with its records),
beside the folder of locked limits and with an empty build folder. Both
levels of release 1.0 gave SIGNOFF PASS with the release bars (28 checks at
the tile, 30 at the top), both final DEFs matched the digests above, every
check of ``make final-checks`` passed (flat setup +68.8 ps, hold +5.2 ps at
FF, as in release 1.0) and ``make handoff`` collected its 25 files, in 46
minutes.

What failed on the way
----------------------

- Matched gate for gate against the released synthesis, the cone kept 165
  new cells, because synthesis of the patched RTL had restructured the free
  list logic. Matching by function brought it to 37.
- The first functional match drew every leaf with even odds. A 16-input OR of
  free bits is then almost never zero, so the new next state, reset OR "no
  group free", matched the reset net, and the cone came out empty. Each
  register's bits now share a chance of a one in each 64-bit slice, from 1%
  to 99%, and the match is proved by the equivalence check.
- The netlist reader first took the tile's bus pins, which the netlists
  connect by concatenation, as undriven nets. The 244 registers fed by the
  vector tiles' issue reports then seemed changed by the patch. The reader
  now splits concatenations into bits.
- laypnr's Tcl has no JSON package, so the cone is also written as a Tcl
  dictionary. The sweep first stopped on a net that an earlier step had
  destroyed. It now queues nets by name.
- The first complete run of the stage, without timing loaded before the
  incremental route, gave -27.2 ps at ``cred_hold_q`` (arrival 1,479 ps), with
  the same placement. With every mode timed before the route, as the frozen
  ECO stage of release 1.0 does, the same cells routed with less capacitance
  and the flow's own timing read +18.5 ps (arrival 1,434 ps). Sign-off gives
  +73.2 ps on that layout.
- A zoomed picture of the new cells was tried with OpenROAD's picture
  command, which cannot highlight cells without its window, so only the whole
  top is drawn (``wiq_top_eco1_small.png``).
