Build commands
==============

Every result of Whirligig-IQ is rebuilt with make from the committed files.
You need the installed sign-off command ``signoff``, which is the project's
sign-off and judges every check it makes, and the tools that the record
"Tools" in ``tools/`` names with their versions. Only a SIGNOFF PASS is
signed off.

Releases
--------

``make release`` builds the releases in force, release 1.4.1 at 850 MHz and
release 1.2.1 at 900 MHz, one after the other. Each earlier release keeps
its own recipe, which you run from a clean clone of its commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make release``
     - releases 1.4.1 and 1.2.1, the same as ``make release-1.4.1
       release-1.2.1``
   * - ``make release-1.4.1``
     - release 1.4.1 from a clean clone: release 1.4's layouts rebuilt and
       checked against ``eco/release_1.4_defs.sha256``, the mend on its top,
       the sign-off runs of ``wiq_tile-sp``, ``wiq_top-rp``,
       ``wiq_tile-sp-busy`` and ``wiq_top-rp-busy`` with the release bars,
       power and drop at TT, ``make rp-checks`` and ``make handoff-rp``; it
       goes on past a failing own check and then exits non-zero
   * - ``make release-1.2.1``
     - release 1.2.1 from a clean clone: release 1.2's layouts rebuilt and
       checked against ``eco/release_1.2_defs.sha256``, the mend on its top,
       the sign-off runs of ``wiq_tile-900`` and ``wiq_top-rp900`` with the
       release bars, power and drop at TT, ``make rp900-checks`` and ``make
       handoff-rp900``
   * - ``make release-1.4``
     - release 1.4 from a clean clone: both levels with spares from RTL to
       GDS, the sign-off runs of ``wiq_tile-sp``, ``wiq_top-sp``,
       ``wiq_tile-sp-busy`` and ``wiq_top-sp-busy`` with the release bars,
       power and drop at TT, ``make sp-checks``, ``make handoff-sp`` and
       ``make release-defs-check``; it goes on past a failing own check and
       then exits non-zero
   * - ``make release-1.3.1``
     - release 1.3.1 from a clean clone: release 1.3's layouts, the sign-off
       runs of ``wiq_tile-lp``, ``wiq_top-lp``, ``wiq_tile-lp-busy`` and
       ``wiq_top-lp-busy`` with the release bars, power and drop at TT, every
       own check of releases 1.3 and 1.3.1, the check of release 1.3's DEFs
       against ``eco/release_1.3_defs.sha256``, then ``make handoff-lp131``
   * - ``make release-1.3``
     - release 1.3: both levels with the gated tile from RTL to GDS at
       1.176 ns, both sign-off runs with the release bars, power and drop at
       TT, the own checks on its layouts, then ``make handoff-lp``
   * - ``make release-1.2``
     - release 1.2: both levels of the grade from RTL to GDS, both sign-off
       runs with the release bars, power and drop at TT, the own checks on
       the grade's layouts, then ``make handoff-900``
   * - ``make release-1.1``
     - release 1.1: the tile of 1.0 and the ECO top from RTL to GDS, both
       sign-off runs with the release bars, power and drop at TT, the own
       checks on the ECO layout, the check that 1.0 rebuilt to its release
       DEFs, then ``make handoff-eco1``
   * - ``make signoff-1.0``, ``make release-1.0``
     - release 1.0: both levels from RTL to GDS, both sign-off runs, power
       and drop at TT and the own checks, and its release recipe with
       ``make handoff``
   * - ``make release-defs-check``
     - rebuilds the final layouts of releases 1.0 to 1.3 and compares them
       with their release DEFs (``eco/release_1.0_defs.sha256`` to
       ``eco/release_1.3_defs.sha256``)
   * - ``make signoff``
     - every sign-off configuration in ``signoff/``, with the own checks
       of releases 1.0 and 1.1 after their runs, then the own checks of
       releases 1.2, 1.3, 1.3.1, 1.4, 1.4.1 and 1.2.1 in turn
   * - ``make signoff-eco``
     - the same without the release bars and the hand-off

Releases 1.4.1 and 1.2.1
------------------------

Both releases mend the register port on the routed tops of releases 1.4 and
1.2, in ``build/rp`` and ``build/rp900``. Their tiles are those of releases
1.4 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make rp-top``, ``make rp900-top``
     - release 1.4's or 1.2's top, then the mended synthesis, the change
       stage, the final stage, GDS and views of the mended top
   * - ``make rp-src``
     - the mended source copies ``build/rp/src`` (release 1.4's RTL) and
       ``build/rp/src900`` (the grade's)
   * - ``make rp-bench``, ``make rp-bench-release``, ``make
       rp900-bench-release``
     - the benches of the three mended configurations, and the same run
       lists on the unmended RTL at 1176 ps and at 1110 ps, which must fail
       ``regport_reset``
   * - ``make rp-signoff``, ``make rp900-signoff``
     - the sign-off runs of each release and its TT power and drop
   * - ``make rp-checks``, ``make rp900-checks``
     - the own checks of each release on its layouts
   * - ``make rp-upf-check-unnamed``, ``make rp-spare-check-taken-bad``
     - the power intent check on release 1.4's netlist with the intent of
       release 1.4.1, and the spare check
       with the taken gates left out, which must both fail
   * - ``make handoff-rp``, ``make handoff-rp900``
     - the hand-off views of each release, with a manifest

Release 1.4
-----------

Release 1.4 lays out both levels again with spare cells in ``build/sp``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make sp-tile``, ``make sp-top``
     - the tile and the top of release 1.4 from RTL to GDS and views
   * - ``make sp-signoff``
     - the four sign-off runs of release 1.4 at SS, and power and drop again
       at TT
   * - ``make sp-checks``
     - every own check of releases 1.3 and 1.3.1 on release 1.4's layouts,
       the equivalence of the placed and routed tile, the layout and pin
       order checks, the spare checks and the insertion delays
   * - ``make sp-spare-check-tile``, ``make sp-spare-check-top``
     - the spare check of each level's placed and final DEF against
       ``flow/tile/spares.csv`` and ``flow/top/spares.csv``
   * - ``make sp-spare-check-tile-placed``
     - the same on the placed tile alone, as CI runs it
   * - ``make sp-spare-check-bad``
     - the spare check on edited copies of both levels, each of which must
       fail for its own fault
   * - ``make sp-insertion``
     - insertion delays at SS, TT and FF against release 1.3's
       (``eco/release_1.3_insertion.json``)
   * - ``make sp-spare-power``, ``make sp-spare-power-bad``
     - the power change from release 1.3 split into the spares' own power,
       their tree share and the rest; needs release 1.3's sign-off runs
       beside release 1.4's
   * - ``make sp-pictures``
     - both final layouts with the spares marked, into ``runs/``
   * - ``make handoff-sp``
     - the hand-off views of release 1.4 with a manifest

Release 1.3.1
-------------

Release 1.3.1 adds no layout. Its targets sign off the layouts of release
1.3 again at the waiting workloads ``workload_busy`` and ``workload_mix``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make lp131-signoff``
     - the sign-off runs of ``wiq_tile-lp-busy`` and ``wiq_top-lp-busy`` at
       SS, power and drop again at TT, and the power of ``workload_mix`` at
       SS and TT (``make lp131-power-mix``)
   * - ``make lp131-share``
     - the three workloads simulated on the gated RTL with the gating
       assertion and the counter of gated slice-cycles
   * - ``make lp131-busy-check``
     - the project's check of ``workload_busy``: 8.000 issues per cycle, at
       most 2% of its window's slice-cycles gated in each tile, and its tag
       buses toggling at least as often as those of ``workload``
   * - ``make lp131-busy-check-bad``
     - the same check on the locked ``workload`` case and on bad inputs of
       its own, each of which it must fail
   * - ``make lp131-slice-off``
     - ``workload_busy`` on an RTL copy whose slice 4 enable (entries 32 to
       39) is forced off, which must fail in the testbench itself
   * - ``make lp131-checks``
     - the own checks of release 1.3.1: the drop at the busy power measured
       at SS and TT, the power by class of the mix and busy workloads, the
       checks above, the locked vectors, the generator's key check and the
       digests of release 1.3's DEFs
   * - ``make drop-measured-bad``
     - the measured drop check on copies of the runs under test with each
       drop raised past its limit, each of which it must fail
   * - ``make vectors-key-check``
     - a copy of the workload case with ``noise`` misspelt, which the vector
       generator must refuse
   * - ``make handoff-lp131``
     - the hand-off views of release 1.3, with a manifest naming release
       1.3.1

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make lp-tile``, ``make lp-top``
     - the layouts of release 1.3 in ``build/lp``, the gated tile first and
       then the top on its final views
   * - ``make lp-signoff``
     - the sign-off runs of ``wiq_tile-lp`` and ``wiq_top-lp`` on vectors
       made at 1176 ps, and power and drop again at TT
   * - ``make lp-checks``
     - the own checks on the layouts of release 1.3 (flat timing, cells,
       drop sums, also scaled to the power of release 1.1, UPF, gate
       simulations, the gating assertion, the gated share, layout, pin
       order, power by class at SS and TT)
   * - ``make lp-gating-bad``
     - the gating assertion on the gated tile, where it must pass, and on
       copies whose slice enable is forced on, taken from the valid bits
       alone or forced off, each of which it must stop
   * - ``make lp-proof``
     - equivalence of the gated RTL with every slice enabled against the
       tile RTL of release 1.1 (``make lp-proof-bad`` must find the copy
       with slice 4 held off unequal)
   * - ``make lp-gated-share``
     - the share of gated slice-cycles in each tile on the full-issue
       workload, from a simulation of the gated RTL
   * - ``make lp-levers``
     - each physical lever of release 1.3 laid out again in
       ``build/lp/levers`` from the trial settings in ``flow/levers/``, its
       power taken by the sign-off command's power check and split by class
   * - ``make power-classes``
     - the workload power of each level by function class from a sign-off
       run, held to the sign-off total within 2% (``make
       power-classes-bad`` sees it fail on bad inputs)
   * - ``make handoff-lp``
     - the hand-off views of release 1.3, with a manifest and the shift
       check

Release 1.2, the 900 MHz grade
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make grade-top``, ``make grade-signoff``, ``make grade-checks``
     - the grade's layouts in ``build/g900``, its sign-off runs at SS and
       TT, and its own checks (flat timing, cells, drop sums, UPF, gate
       simulations, layout, path classes, tile shares, pin order, the
       bench's period check)
   * - ``make grade-classes``, ``make grade-shares``
     - the worst path of each class at placement and on the final layouts,
       and the tile budgets that the placed top needs and its wakeup paths
       with LVT alone
   * - ``make handoff-900``
     - the hand-off views of release 1.2, with a manifest

Releases 1.0 and 1.1
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco``
     - ECO 1 on the routed top of 1.0, which it builds first where it is
       missing: patched synthesis, cone, ECO stage, final stage, GDS and
       views in ``build/eco1/top``
   * - ``make eco1-src``, ``make eco1-vectors``, ``make eco1-bench``
     - the patched copy of the sources, its vectors and its testbench
   * - ``make eco1-bench-release``
     - the ECO testbench on the RTL of release 1.0, which must fail
   * - ``make eco1-checks``
     - the own checks on the ECO layout
   * - ``make handoff``, ``make handoff-eco1``
     - the hand-off views of 1.0 or 1.1, with a manifest
   * - ``make synth``, ``make tile-final``, ``make top-final``
     - synthesis and the layout of each level
   * - ``make final-checks``
     - flat timing, utilization, SLVT, skew, cell counts, drop sums, UPF
       check, scan shift and four-state simulations, layout checks on
       release 1.0
   * - ``make upf-check``, ``make upf-check-bad``
     - the power intent check and its bad inputs, on release 1.0's top
       unless ``UPF_NETLIST``, ``UPF_DEF`` and ``UPF_INTENT`` name others

Testbench and CI
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - the CI checks, ending with a pass and fail count
   * - ``make vectors``, ``make bench``
     - the testbench vectors from the model, and the testbench at both
       levels
   * - ``make vectors-1176-check``
     - every locked vector file at 1176 ps byte-equal to release 1.1's,
       against the digests of release 1.1
   * - ``make function``, ``make bench-isobusy``
     - the testbench with mutants and coverage, and the bad off sequence
       that must fail

``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``, with which every
full sign-off run compares its main figures.

``make ci`` is the test command, which ``.ci/run`` calls. After a common
setup it runs the testbench steps and the layout steps in two lanes side by
side. The record "Releases", section "CI", lists the steps and the time of
the last full run.
