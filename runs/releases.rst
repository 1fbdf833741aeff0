Releases
========

Whirligig-IQ is released as one block for one place in the core floorplan.
Every release keeps the ports, pin positions and pin order, the tile and top
outlines, the tile placements, the bump map, the scan chains and the power
domains of release 1.0, so each one drops in where the one before it stood.
The UPF of releases 1.4.1 and 1.2.1 names the isolation signal
``clamp_pass``, and that of releases 1.0 to 1.4 names the same net
``_01601_``, each as its release's netlist does. A release
is signed off with the release bars (``signoff run --release``) in a fresh
clone of its commit with an empty build folder.

======= ================= ======== ========================= =========================================
Release Commit            clk      Sign-off configurations   Command
======= ================= ======== ========================= =========================================
1.0     ``4dd1439``       1.176 ns wiq_tile, wiq_top         ``make release-1.0``
1.1     ``525f362``       1.176 ns wiq_tile, wiq_top-eco1    ``make release-1.1``
1.2     ``99413a3``       1.110 ns wiq_tile-900, wiq_top-900 ``make release-1.2``
1.3     ``eafcf0a``       1.176 ns wiq_tile-lp, wiq_top-lp   ``make release-1.3``
1.3.1   ``47058b3``       1.176 ns wiq_tile-lp-busy,         ``make release-1.3.1``
                                   wiq_top-lp-busy
1.4     ``8fd5be1``       1.176 ns wiq_tile-sp, wiq_top-sp,  ``make release-1.4``
                                   wiq_tile-sp-busy,
                                   wiq_top-sp-busy
1.4.1   ``73c5faa``       1.176 ns wiq_tile-sp, wiq_top-rp,  ``make release-1.4.1`` (``make release``)
                                   wiq_tile-sp-busy,
                                   wiq_top-rp-busy
1.2.1   ``73c5faa``       1.110 ns wiq_tile-900,             ``make release-1.2.1`` (``make release``)
                                   wiq_top-rp900
======= ================= ======== ========================= =========================================

Releases 1.4.1 and 1.2.1
------------------------

Releases 1.4.1 and 1.2.1 are commit ``73c5faa``. They mend the register
port across a core reset on the routed tops of releases 1.4 and 1.2 and
name the clamp enable ``clamp_pass`` (record "Register port mend"). Their
tiles are those of releases 1.4 and 1.2. Each ran in a fresh clone of
``73c5faa`` with an empty build folder and no home folder set, the two side
by side: ``make release-1.2.1`` from 06:46 to 08:11 (85 minutes, sign-off
on five threads) and ``make release-1.4.1`` from 06:45 to 08:20
(95 minutes, two sign-off runs of six threads side by side). Each
rebuilt its start layouts, which equal the digests of releases 1.4 and 1.2,
made the change, ran its sign-off runs with the release bars and power and
drop again at TT, ran its own checks (``make rp-checks``, ``make
rp900-checks``) and collected its hand-off. Their lines:

.. code-block:: text

   build/sp/tile/9_final.def: OK
   build/sp/top/10_final.def: OK
   SIGNOFF PASS wiq_tile-sp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_tile-sp-busy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top-rp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS wiq_top-rp-busy: 31 passed; not applicable: antenna, rebuilt, faults
   metrics-flat: flat          setup 41.8 ps against a margin of 20.0 ps, hold 11.7 ps
   metrics-flat: self-test: PASS
   rp-upf-check-unnamed: PASS, the check fails on release 1.4's top netlist
   gatesim: offon PASS in 179 s, log build/rp/gatesim/offon/sim.log
   survivor_bad: PASS, the gated top passes slice_wake and every mutant fails it
   vectors-1176-check: every vector file at 1176 ps equals release 1.1
   spare_check: final build/rp/top/10_final.def: 14 groups, 210 cells, 26.94 um2, spare flops per chain 8:14 9:12 10:2, farthest register u_group_alloc.cred_hold_q$_SDFF_PP1_ at 33.62 um (limit 35.0 um)
   spare_check: PASS
   rp-spare-check-taken-bad: PASS, unnamed taken gates and a named unused gate both fail
   rp_bench_release: PASS, the RTL without the mend fails regport_reset alone
   handoff: PASS, 28 files in build/handoff_rp, commit 73c5faade59e991aaea7902d94d62fac8830929b
   handoff-shift-check: PASS, build/handoff_rp at SS fails with the kit's model and passes with the edited one
   release-1.4.1: PASS, every own check passed
   build/g900/tile/9_final.def: OK
   build/g900/top/10_final.def: OK
   SIGNOFF PASS wiq_tile-900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top-rp900: 31 passed; not applicable: antenna, rebuilt, faults
   metrics-flat: flat          setup 13.9 ps against a margin of 0.0 ps, hold 9.8 ps
   rp900-random2: PASS, random seed 2 on the mended RTL of release 1.2.1
   rp_bench_release: PASS, the RTL without the mend fails regport_reset alone
   handoff: PASS, 27 files in build/handoff_rp900, commit 73c5faade59e991aaea7902d94d62fac8830929b
   release-1.2.1: PASS, every own check passed

All six configurations gave **SIGNOFF PASS** with the release bars, and
every own check of both releases passed. The final DEFs are recorded in
``eco/release_1.4.1_defs.sha256`` and ``eco/release_1.2.1_defs.sha256``;
the same DEFs were built in the working build before the runs. The recipe
of release 1.2.1 at ``73c5faa`` did not run the hand-off's shift check,
which release 1.2's did. It was run afterwards on the collected hand-off in
the same build, and passed (``handoff-shift-check: PASS, build/handoff_rp900
at SS fails with the kit's model and passes with the edited one``). The
recipe takes it from the next commit on.

After the runs, ``make release-defs-check`` in the working build at
``0ed20a5`` rebuilt the final DEFs of releases 1.0 to 1.3 equal to their
digests, so the changes to the make files and the power intent check left
them as they were.

Two release runs of ``573990a`` and ``de0edab`` were stopped: the own
checks of release 1.4.1 took the vector folder at 1176 ps for their whole
run, while one of them waited to write it at 1110 ps, so that run would
never have ended. ``73c5faa`` moves the 1110 ps part into the checks of
release 1.2.1.

Release 1.4
-----------

Release 1.4 is commit ``8fd5be1``, release 1.3's function laid out again at
both levels with 16 spare groups in each tile and 14 at the top (record
"Spare cells of release 1.4"). The sign-off configurations
``wiq_tile-sp``, ``wiq_top-sp``, ``wiq_tile-sp-busy`` and
``wiq_top-sp-busy`` include the locked limits of their level and take power
from ``workload`` and from ``workload_busy``.

``make release``, which runs ``make release-1.4``, was run in a fresh clone
of ``8fd5be1`` with an empty build folder and no home folder set, from 18:16
to 19:37 (80 minutes, two runs of eight threads side by side). It built both
levels from RTL to GDS and views with the spares, ran the four sign-off
runs with the release bars and power and drop again at TT, ran
``make sp-checks`` (every own check of releases 1.3 and 1.3.1 on the new
layouts, the spare checks and the insertion delays), collected the hand-off
(``make handoff-sp``) and rebuilt the layouts of releases 1.0 to 1.3
(``make release-defs-check``). Its lines:

.. code-block:: text

   SIGNOFF PASS wiq_tile-sp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_tile-sp-busy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top-sp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wiq_top-sp-busy: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   metrics-slvt: PASS
   metrics-ir: PASS
   gating_bad: PASS, the gated tile passes and every broken enable fails the assertion
   lp-proof-bad: PASS, the bad copy is not equivalent
   lp131-share: PASS, workload workload_busy workload_mix pass the bench with every tile's window counted
   lp131-slice-off: PASS, the bench fails workload_busy with slice 4 held off
   spare_check: final build/sp/tile/9_final.def: 16 groups, 240 cells, 30.79 um2, spare flops per chain 0:8 1:8 2:8 3:8, farthest register g_entry\[0\].u_entry.src0_tag_q\[0\]$_DFF_P_ at 17.74 um (limit 20.0 um)
   spare_check: PASS
   spare_check: final build/sp/top/10_final.def: 14 groups, 210 cells, 26.94 um2, spare flops per chain 8:14 9:12 10:2, farthest register u_group_alloc.cred_hold_q$_SDFF_PP1_ at 33.62 um (limit 35.0 um)
   spare_check: PASS
   self-test: PASS, each of 24 bad inputs fails for its own fault
   self-test: PASS, each of 24 bad inputs fails for its own fault
   metrics-insertion: PASS, every insertion recorded
   handoff: PASS, 28 files in build/handoff_sp, commit 8fd5be14c0107a866b745cfbbc2c13d5d59c3d23
   handoff-shift-check: PASS, build/handoff_sp at SS fails with the kit's model and passes with the edited one
   build/tile/9_final.def: OK
   build/top/10_final.def: OK
   build/eco1/top/10_final.def: OK
   build/g900/tile/9_final.def: OK
   build/g900/top/10_final.def: OK
   build/lp/tile/9_final.def: OK
   build/lp/top/10_final.def: OK
   release-1.4: PASS, every own check passed

All four configurations gave **SIGNOFF PASS** with the release bars, every
own check passed, and releases 1.0 to 1.3 rebuilt to their digests. The
final DEFs of the run are recorded in ``eco/release_1.4_defs.sha256``; both
equal those of the layouts built from ``6eccfbb`` before the run.

Two earlier release runs did not close release 1.4:

* ``730b029``: all four configurations gave SIGNOFF PASS and every other own
  check passed, but the top's spare check failed, since five ``reg_clk``
  registers lay 35.99 to 37.50 um from their group. ``6eccfbb`` keeps those
  registers in a strip of the middle band (record "Spare cells of release
  1.4").
* ``6eccfbb``: both tile configurations passed, and both top configurations
  failed only the record item, because the new top's cell area
  (2,418.4 um2) lay 2.8% from the recorded 2,488.0 um2. ``8fd5be1`` records
  the new figure (``runs/signoff.csv``). The run stopped at that failure,
  before the own checks. The sign-off command's lock check was not
  applicable in that clone, because the locked limits were not beside it,
  and ran in the final run.

The hand-off of release 1.4 holds the same files as release 1.3's, from
``build/sp``; the integration notes give its chain lengths and insertion
delays.

Release 1.3.1
-------------

Release 1.3.1 is commit ``47058b3``, release 1.3 signed off again at the
workloads that hold waiting sources. Its layouts, netlists, views and
constraints are those of release 1.3, unchanged, and two cases of its own,
``workload_busy`` and ``workload_mix``, join the testbench's vectors. The
sign-off configurations ``signoff/wiq_tile_lp_busy.toml``
(``wiq_tile-lp-busy``) and ``signoff/wiq_top_lp_busy.toml``
(``wiq_top-lp-busy``) include the locked limits of their level, read
release 1.3's layouts and take power and drop from ``workload_busy``. Each
has a design description of its own with twelve runs, and adds the goals of
release 1.3 and ``bench_issue_rate`` at least 8 (the top's is locked).

``make release``, which runs ``make release-1.3.1``, was run in a fresh
clone of ``47058b3`` with an empty build folder and no home folder set, from
03:09 to 04:29 (80 minutes on eight threads). It built
release 1.3's layouts from RTL to GDS and views, ran the sign-off command
with the release bars on ``wiq_tile-lp``, ``wiq_top-lp``,
``wiq_tile-lp-busy`` and ``wiq_top-lp-busy``, ran power and drop again at
TT, the power of ``workload_mix`` at SS and TT, every own check of
``make lp-checks`` and ``make lp131-checks``, and collected the hand-off
(``make handoff-lp131``), then rebuilt the layouts of releases 1.0 to 1.2
(``make release-defs-check``). Its lines:

.. code-block:: text

   SIGNOFF PASS wiq_tile-lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_tile-lp-busy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top-lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wiq_top-lp-busy: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   gating_bad: PASS, the gated tile passes and every broken enable fails the assertion
   lp131-share: PASS, workload workload_busy workload_mix pass the bench with every tile's window counted
   busy_check: PASS, workload_busy issues at full rate, gates at most 2% in each tile and toggles its tag buses at least as often as workload
   busy_check: PASS, the check fails for gated alone, as expected
   busy_check: PASS, each of 4 bad inputs fails for its own reason
   lp131-slice-off: PASS, the bench fails workload_busy with slice 4 held off
   vectors-1176-check: every vector file at 1176 ps equals release 1.1
   vectors-key-check: PASS, the generator refuses the unknown key noize
   handoff: PASS, 28 files in build/handoff_lp131, commit 47058b39d5519d198dcd334a34575317297fff85
   handoff-shift-check: PASS, build/handoff_lp131 at SS fails with the kit's model and passes with the edited one
   build/tile/9_final.def: OK
   build/top/10_final.def: OK
   build/eco1/top/10_final.def: OK
   build/g900/tile/9_final.def: OK
   build/g900/top/10_final.def: OK
   build/lp/tile/9_final.def: OK
   build/lp/top/10_final.def: OK

The first release run, of ``77682da``, gave the same four SIGNOFF PASS
lines and passed ``make lp-checks``, but stopped in ``make lp131-checks``.
The cell models of the waiting-workload runs were built by a make call
into which the calling make had exported the default model path, so the
rule named ``build/gatesim`` and a clean build found none for
``build/lp/gatesim``. In the working folder the models were already there,
which hid it. ``ff559bb`` passes the path to that call, and ``47058b3`` also
ends the recipe with ``make release-defs-check``.

All four configurations gave **SIGNOFF PASS** and every own check passed.
Release 1.3's final DEFs equal the digests in
``eco/release_1.3_defs.sha256``, and the last step found all seven final
DEFs of releases 1.0 to 1.3 equal to their digests. ``signoff/pending`` and
``tb/pending`` do not exist. The hand-off's manifest is headed release 1.3.1
and gives commit ``47058b3`` on every row, release 1.3 on the views, both
releases on the UPF, pin order and shift scripts, and 1.3.1 on the
integration notes. Every figure of the busy and mix runs equals that of the
runs made in the working folder before the release commit.

The record "Power recovery at 850 MHz", section "Waiting workloads", gives
the power of the three workloads and the measured drop, and the
verification record, section "Waiting workloads", the cases. Every figure of
release 1.3.1 in the targets table comes from this run. The check lines of
the busy sign-off runs, written from their reports, are in
``runs/signoff_wiq_tile_lp_busy.txt`` and ``runs/signoff_wiq_top_lp_busy.txt``.

Release 1.3
-----------

Release 1.3 is commit ``eafcf0a``, the 850 MHz block of release 1.1 with
less power on the full-issue workload. It has the function of release 1.1
and one more RTL patch, ``eco/gating_rtl.patch``, applied after ECO 1's to a
copy (``make lp-src``), which gates the tile's wakeup compare by slice of
eight entries. Both levels are laid out again at clk 1.176 ns with the
settings ``flow/tile/settings_lp.tcl`` and ``flow/top/settings_lp.tcl``,
chosen by ``WIQ_SETTINGS=lp``, which leave every default as it was. The
sign-off configurations are ``signoff/wiq_tile_lp.toml`` (``wiq_tile-lp``)
and ``signoff/wiq_top_lp.toml`` (``wiq_top-lp``). Each includes the locked
limits of its level and adds the goals ``power_mw`` at most 6.55 (tile) and
61.0 (top), ``setup_slack_ns`` at least 0.020 and ``bench_live_groups`` at
least 16. The bench is that of release 1.1 on vectors made at 1176 ps,
with the gating assertion ``tests/gating/wiq_gating_check.sv`` as a design
file of both.

``make release``, which runs ``make release-1.3``, was run in a fresh clone
of ``eafcf0a`` with an empty build folder and no home folder set, from
23:22 to 00:03 (41 minutes on eight threads). It synthesized the gated tile
and the top, built both levels from floorplan to GDS and views, ran the
sign-off command with the release bars on ``wiq_tile-lp`` and
``wiq_top-lp``, ran power and drop again at TT, ran every own check of
``make lp-checks`` and collected the hand-off of release 1.3 (``make
handoff-lp``). Its lines:

.. code-block:: text

   SIGNOFF PASS wiq_tile-lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top-lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   gating_bad: PASS, the gated tile passes and every broken enable fails the assertion
   lp-gated-share: 56800 of 56800 slice-cycles gated (100.00%)
   lp-proof-bad: PASS, the bad copy is not equivalent
   lp-pin-order-check: the final top of release 1.3 gives doc/pin_order.rst unchanged
   gatesim: offon PASS in 147 s, log build/lp/gatesim/offon/sim.log
   gatesim: offon-bad PASS in 146 s, the bench failed on unknowns past the open clamps
   handoff: PASS, 27 files in build/handoff_lp, commit eafcf0a19cd3676bf79d8da7533eb368815f9493
   handoff-shift-check: PASS, build/handoff_lp at SS fails with the kit's model and passes with the edited one

Both levels gave **SIGNOFF PASS** and every own check passed: flat timing
(+38.4 ps of setup at SS, +12.0 ps of hold at FF, in func and vecoff),
utilization and channels, SLVT share (1.0% of the block), skew and
insertion, cell counts, the drop sums at SS and TT and their estimate at
release 1.1's power (the per-tile sums held, the bump-to-cell bound printed
and over 3%, as the record "Known weaknesses" says), the self-tests of the drop
estimate and of the power breakdown, the UPF check and its bad copies, the
bad off sequence, scan shift through the 4 chains of the tile and the 11 of
the top, four-state reset of both levels, four-state off and on and its
failing copy, the gating assertion and its three broken enables, the
gated share, the proof copy (``lp-proof`` equivalent, ``lp-proof-bad``
not), the equivalence of the synthesized, placed and final tile with the
gated RTL, both layout checks, pin order and the power breakdown at SS and
TT. ``signoff/pending`` and ``tb/pending`` did not exist. The hand-off's
manifest names release 1.3 and commit ``eafcf0a`` on every row.

``make release-defs-check`` in another fresh clone of ``eafcf0a`` rebuilt
the final DEFs of releases 1.0, 1.1 and 1.2 and found all six equal to the
digests in ``eco/release_1.0_defs.sha256``, ``eco/release_1.1_defs.sha256``
and ``eco/release_1.2_defs.sha256`` (about eight minutes).

The record "Power recovery at 850 MHz" gives the breakdown by class before
and after each lever and release 1.3 against release 1.1. Every figure of
release 1.3 in the targets table comes from this run of ``eafcf0a``. The
check lines of both sign-off runs are in ``runs/signoff_wiq_tile_lp.txt``
and ``runs/signoff_wiq_top_lp.txt``.

Release 1.2
-----------

Release 1.2 is commit ``99413a3``, the 900 MHz speed grade. It has the
function of release 1.1 and is laid out again at both levels, from synthesis
to sign-off, at a clk period of 1.110 ns (900.9 MHz) at SS. reg_clk and the
shift clock are unchanged. The grade's mode files and layout settings carry
the suffix ``_900`` and are chosen by ``WIQ_GRADE=900``, which leaves the
850 MHz flow and its results as they were. The sign-off configurations are
``signoff/wiq_tile_900.toml`` (``wiq_tile-900``) and
``signoff/wiq_top_900.toml`` (``wiq_top-900``). Each includes the locked
limits of its level and adds the goals ``period_clk_ns`` at most 1.110 and
``bench_live_groups`` at least 16. The testbench is that of release 1.1, run
on vectors made at 1110 ps.

``make release``, which at ``99413a3`` ran the recipe that ``make
release-1.2`` runs now, was run in a fresh clone of that commit. It
synthesized both levels of the grade and built them from floorplan to GDS
and views. It then ran the
sign-off command with the release bars on ``wiq_tile-900`` and
``wiq_top-900`` with vectors made at 1110 ps, ran power and drop again at
the typical corner, ran every own check on the grade's layouts and collected
the hand-off. Both levels gave **SIGNOFF PASS** and every own check passed.
The final DEFs equal those recorded in ``eco/release_1.2_defs.sha256``
(records "Release 1.2" and "Speed grade 900 MHz").

``make release-defs-check`` in a fresh clone of the same commit rebuilt the
final DEFs of releases 1.0 and 1.1 byte for byte. ``make -j2 signoff`` in a
fresh clone of ``2ea2e9f`` passed every configuration in ``signoff/`` and
the own checks of all three releases. Nothing was pending, as neither
``signoff/pending`` nor ``tb/pending`` existed. Every figure of release 1.2
in the targets table ("Whirligig-IQ", section "Targets and results") comes from its
release run of ``99413a3``.

Release 1.1
-----------

Release 1.1 is commit ``525f362``. It differs from release 1.0 in one rule.
``cred_hold`` rises only when no dispatch group is free, where release 1.0
raised it while fewer than two were free, so all 16 groups can now be live
(review R14). The change came after RTL freeze, so it is ECO 1, a functional
ECO on the routed top of release 1.0. The RTL, testbench and model of 1.0
stay as they are, and ``eco/`` holds the patches that make applies to a
copy. A scripted stage (``flow/eco/eco1.tcl``) added the 37 cells of the
patched cone to the routed top, removed the 83 that fed only the old rule,
moved no other cell and routed the changed nets again. The tile is the tile
of release 1.0.

``make release`` in a fresh clone of ``525f362``, where it ran the recipe
of ``make release-1.1``, rebuilt both levels of release 1.0 from the RTL and
built ECO 1 on the top. It ran the sign-off
command with the release bars at the tile and at the ECO top
(``signoff/wiq_top_eco1.toml``), ran power and drop again at the typical
corner, ran every own check on the ECO layout and collected the hand-off of
release 1.1. Both levels gave **SIGNOFF PASS** and every own check passed.
The final DEFs of release 1.0 were rebuilt byte for byte equal to those of
its release run. The records are "Release 1.1" and "ECO 1: a reserve of one
free group for cred_hold", with the check lines of the ECO top in
``runs/signoff_wiq_top_eco1.txt``. ``signoff/pending`` held no row. Every
figure of release 1.1 in the targets table comes from its release run of
``525f362``.

Release 1.0
-----------

Release 1.0 is commit ``4dd1439`` (record "Release 1.0"). Its top is the
start of ECO 1. ``make signoff`` still rebuilds it, and ``make release-1.0``
runs its release recipe. The release run of 1.1 rebuilt its final layouts
byte for byte equal to the release run's DEFs, as
``eco/release_1.0_defs.sha256`` records. ``make release-1.0`` in a fresh
clone of ``757dcb9`` signed off both levels of 1.0 again with the release
bars and gave the same DEFs (record "ECO 1: a reserve of one free group for
cred_hold").

Hand-off
--------

Each release has its own hand-off target, which collects the files below
with a manifest and rebuilds no layout.

====================== ======= ========================= ==============================================
Command                Release Folder                    Sources
====================== ======= ========================= ==============================================
``make handoff``       1.0     ``build/handoff/``        the layouts of release 1.0
``make handoff-eco1``  1.1     ``build/handoff_eco1/``   the ECO top from ``build/eco1/top``, and the
                                                         tile's files exactly as release 1.0 hands them
                                                         off
``make handoff-900``   1.2     ``build/handoff_900/``    the grade's layouts in ``build/g900``
``make handoff-lp``    1.3     ``build/handoff_lp/``     the layouts in ``build/lp``
``make handoff-lp131`` 1.3.1   ``build/handoff_lp131/``  the layouts in ``build/lp``, once the busy
                                                         runs have passed too, with the integration
                                                         notes
``make handoff-rp``    1.4.1   ``build/handoff_rp/``     the tile of ``build/sp`` and the mended top
                                                         of ``build/rp/top``
``make handoff-rp900`` 1.2.1   ``build/handoff_rp900/``  the grade's tile of ``build/g900`` and the
                                                         mended top of ``build/rp900/top``
====================== ======= ========================= ==============================================

The manifest is written as ``MANIFEST.csv`` and ``MANIFEST.txt``. For 1.1,
each row gives the release of its file, which is 1.1 for the top's files,
1.0 for the tile's, and both for the UPF and pin order, as these are the
same in the two releases. In the hand-off of 1.2 every row names release 1.2.

A hand-off target stops with a FAIL line in any of these cases:

* A sign-off is not PASS or comes from another configuration.
* A file is missing or empty.
* An input that sign-off recorded has changed since (the final layouts, GDS,
  the tile's abstract and views, the RTL and its patched copy, the testbench
  and the constraints).
* The committed pin order differs from the one that the final top layout
  gives. For 1.1 this shows that the ECO moved no pin.

The constraints, UPF and pin order are taken from the commit, HEAD by
default, or ``HANDOFF_COMMIT``. Releases 1.0 to 1.4 take
``upf/wiq_top_1.0_to_1.4.upf`` and releases 1.4.1 and 1.2.1
``upf/wiq_top.upf``, each as ``wiq_top.upf``. ``python3 scripts/handoff.py verify --folder
DIR`` checks a copy against its manifest. ``make release-1.1`` ends with
``make handoff-eco1``, ``make release-1.2`` with ``make handoff-900`` and
``make release-1.3`` with ``make handoff-lp`` and ``make release-1.3.1``
with ``make handoff-lp131``, followed by ``make release-defs-check``.

The SDC files of release 1.2 are written from the grade's mode files at
1.110 ns. Its hand-off also holds ``handoff_liberty.py``, which writes a
run-time copy of the kit's sequential Liberty with the clock gate edit that
the project's constraint check makes, and ``handoff_shift_check.tcl``, a
plain OpenSTA run of mode shift. The integration notes give the step
(section "Timing the shift mode"). Read with the kit's Liberty as it is, the
shift SDC of the top leaves 108 endpoints unconstrained, and read with the
edited copy it leaves none. ``make handoff-900`` runs both and fails unless
the first leaves some endpoint untimed and the second none. ``make
handoff-lp`` collects release 1.3 in the same way, with the SDC of the
850 MHz mode files, and runs the same shift check.

========================================================= ==========================================
File                                                      Use
========================================================= ==========================================
``wiq_top/wiq_top.gds``, ``wiq_tile/wiq_tile.gds``        final layouts, the top's GDS containing
                                                          the tiles
``wiq_top/wiq_top.lef``                                   the block's abstract for the core
                                                          floorplan
``wiq_tile/wiq_tile.lef``                                 the tile's abstract with its M3 pins open,
                                                          as the top is routed against it
``<design>_ss.lib``, ``_tt.lib``, ``_ff.lib``             timing models at SS, TT and FF
``<design>.v``                                            the netlist of the final layout, as
                                                          sign-off read it
``<design>_ss.spef``, ``_tt.spef``, ``_ff.spef``          parasitics, one extraction under each
                                                          corner's name (the kit has one set of
                                                          rules)
``wiq_tile_func.sdc``, ``wiq_tile_shift.sdc``,            constraints of each mode in ps and fF,
``wiq_top_func.sdc``, ``wiq_top_vecoff.sdc``,             with the port budgets resolved to their
``wiq_top_shift.sdc``                                     reference registers
``wiq_top.upf``                                           power intent of PD_TOP and PD_VEC
``pin_order.rst``                                         the pins of each die edge in order, for
                                                          rename and the execution clusters
``handoff_liberty.py``, ``handoff_shift_check.tcl``       from release 1.2, the clock gate edit for
                                                          timing mode shift in plain OpenSTA, and
                                                          that run
``MANIFEST.csv``, ``MANIFEST.txt``                        path, size, SHA-256, commit, source and
                                                          use of each file
========================================================= ==========================================

The integration notes give what the core must provide around the block: the
bump map, the power sequence, clock insertion, resets, scan and pin order.

CI
--

The test command is ``make ci``, which ``.ci/run`` calls. In a fresh clone
of commit ``082ccde`` with an empty build folder and no home folder set, it
passed all 45 steps in 766 seconds (12 minutes 46 seconds), while the own
checks of release 1.4.1 ran beside it. At ``bd674d8`` it had passed the
same steps in 693 seconds on an otherwise idle machine. The first run of the steps of releases 1.4.1
and 1.2.1, at ``c460e78``, failed one step: the layout lane's early check of
``wiq_top-rp`` read the mended copy before the testbench lane had made it.
``bd674d8`` makes the copies in the common setup. At ``8fd5be1`` (release
1.4) it had passed 40 steps in 739 seconds, while two sign-off runs of four
threads shared the machine. Among the steps
are the placed tile of release 1.4 (``sp-tile-placement``) and its spare
check (``sp-spare-check``). At ``730b029``, on an otherwise idle machine,
it had passed the same 40 steps in 591 seconds. At ``6a8d4fe`` it had passed 38 steps in 637 seconds. At ``eafcf0a`` it had passed 33 steps in 523 seconds. After a common setup (tools, lock, vectors, the patched copy of
ECO 1, the gated copy of release 1.3 and the mended copies of releases 1.4.1
and 1.2.1) it runs two lanes side by side, and
every step is recorded and counted.

The testbench lane runs these steps:

* the testbench with mutants and coverage at both levels of release 1.0
* the bad off sequence
* the ECO testbench on the patched copy (lock, design and bench of the ECO
  configuration) and on the RTL of 1.0, where it must fail
* the digests of the 1176 ps vectors
* the lock, design and bench of ``wiq_tile-lp`` on the gated copy, with the
  gating assertion, and its mutants and coverage
* the same for ``wiq_tile-lp-busy``, whose twelve runs hold
  ``workload_busy`` and ``workload_mix``
* the three workloads on the gated RTL with the assertion and the share
  counter (``make lp131-share``), the busy check and its failing cases
  (``make lp131-busy-check``, ``make lp131-busy-check-bad``) and the
  generator's key check (``make vectors-key-check``)
* the lock, design and bench of ``wiq_top-rp``, ``wiq_top-rp-busy`` and
  ``wiq_top-rp900`` on the mended copies (``make rp-bench``)

The layout lane runs synthesis, the tile through scan stitching,
equivalence of that netlist with the RTL, the early constraint check of both
levels and of the patched netlist, and the layout check. For the 900 MHz
grade it adds synthesis of both levels, the tile's flow with its early check
on the synthesized and the stitched netlist, equivalence of the stitched
tile, the top's early check on its synthesized netlist against the grade
tile's views, and the layout check. For release 1.3 it adds synthesis of the
gated tile and the early check of both patched netlists, the gated tile's
and the top's (ECO 1's synthesis, checked by ``wiq_top-lp``). For releases
1.4.1 and 1.2.1 it adds synthesis of the mended top at both periods and the
early checks of ``wiq_top-rp`` and ``wiq_top-rp900`` on it. The
testbench lane sets the time. In the run of ``6a8d4fe`` its steps of release
1.3.1 took about 2 minutes, the busy tile's mutants and coverage nearly all
of it.
