Release 1.2
===========

Release 1.2 is commit ``99413a3``: the 900 MHz grade of the block
(``grade900.rst``). Its records follow in later commits, which change CI,
the README and the records alone.

``make release THREADS=8`` was run in a fresh clone of ``99413a3``, beside
the folder of locked limits, with an empty build folder. It synthesized both
levels of the grade, built the tile and the top from floorplan to their
final layouts, GDS and views, signed off both with the release bars
(``--release``) on vectors made at 1110 ps, ran power and drop again at the
typical corner, ran the project's own checks on the grade's layouts and
collected the hand-off. It ran from end to end without a failure in
1 hour 33 minutes on 15 cores, beside the check of releases 1.0 and 1.1 and two
CI runs.

Sign-off
--------

======================= ================================= =========================
Run                     Verdict                           Figures
======================= ================================= =========================
wiq_tile-900, release   SIGNOFF PASS, 28 checks passed,   setup +23.3 ps, hold +9.8
                        none open                         ps, 7.66 mW, drop 0.383%
wiq_top-900, release    SIGNOFF PASS, 30 checks passed,   setup +9.2 ps, hold +16.7
                        none open                         ps, 69.8 mW, drop 1.663%,
                                                          16 live groups
wiq_tile-900, TT        power, ir and lvs pass            8.95 mW, drop 0.386%
wiq_top-900, TT         power and ir pass                 81.5 mW, drop 1.587%
======================= ================================= =========================

The lock check compared both locked limits files and the locked RTL,
constraints, testbench, cases, gate benches and ECO 1 patches with the
clone, 50 files, and passed at both levels. The record check compared every
main figure with ``signoff.csv`` and passed at both levels. Every figure of
the release run equals that of the runs recorded in ``grade900.rst``, and
the final DEFs of both levels are byte for byte those of that record
(``eco/release_1.2_defs.sha256``). DRC ran on the sign-off command's sample
of windows (36 of 64 in the tile, 113 of 561 at the top).

.. code-block:: text

   SIGNOFF PASS wiq_tile-900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top-900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make grade-checks``, run by the release recipe on its layouts and sign-off
runs:

=============================== ====== =========================================
Check                           Result Figures
=============================== ====== =========================================
flat timing                     PASS   setup +13.7 ps at SS, hold +9.8 ps at FF
utilization and channels        PASS   tile 51.8%, channels 10.044 um, bands
                                       11.88 um
SLVT share                      PASS   tile 0.2%, top 6.3%, block 0.8%
clock skew                      PASS   tile 21.8 ps, top 10.7 ps at SS
placed instances                PASS   192,631 (201,351 with taps)
drop sums at SS and TT          PASS   worst rail 2.54% (VDD, SS) at 1.25
                                       times the power; worst tile sum 1.86%
UPF check and its bad inputs    PASS   6 of 6 bad inputs fail
bad off sequence                PASS   ``isobusy`` fails at the clamp check
scan shift                      PASS   4 tile chains, 11 top chains
four-state reset                PASS   both levels
four-state off and on           PASS   no unknown past the clamps, all eight
                                       banks issue again
off and on, clamps open         PASS   the testbench fails
layout checks                   PASS   tile 8 of 8, top 9 of 9
path classes and tile shares    PASS   as in ``grade900.rst``
pin order                       PASS   ``doc/pin_order.rst`` unchanged
bench period                    PASS   the bench refuses the 1176 ps vectors
=============================== ====== =========================================

Releases 1.0 and 1.1
--------------------

``make release-defs-check THREADS=8`` in a fresh clone of ``99413a3``, with
an empty build folder, synthesized release 1.0, built its tile and top to
their final layouts, built ECO 1 on that top and compared the final DEFs
with the digests of the two release runs. All four matched, in 10 minutes:

.. code-block:: text

   build/tile/9_final.def: OK
   build/top/10_final.def: OK
   build/tile/9_final.def: OK
   build/eco1/top/10_final.def: OK

Hand-off
--------

``make handoff-900``, the last step of the release recipe, checked that both
sign-off runs passed
and that none of the 52 inputs that they recorded had
changed, wrote the SDC of each mode from the committed mode files, copied
the 27 files with a manifest naming release 1.2 on every row, and ran the
shift check of the hand-off at SS in plain OpenSTA:

.. code-block:: text

   handoff_shift_check: FAIL, 108 unconstrained endpoints, 4 register clock pins without a clock edge
   handoff_shift_check: PASS, 0 unconstrained endpoints, every register clock pin reached by both clock edges
   handoff-shift-check: PASS, build/handoff_900 at SS fails with the kit's model and passes with the edited one

The first line is the run with the kit's Liberty as it is, and the second
the run with the copy that ``handoff_liberty.py`` writes.

The timing views of both levels are written one corner a session from the
mode files without ``set_driving_cell``, so each view holds its own
corner's delays. In the views of the release run, the smallest entry of any
clock-to-output table reads 223.6 ps at SS, 163.7 ps at TT and 129.5 ps at
FF in the tile (``iss_valid`` from 226.7, 166.2 and 131.4 ps), and 186.4,
135.6 and 106.3 ps at the top.

Every configuration
-------------------

``make -j2 signoff THREADS=8`` in a fresh clone of ``2ea2e9f``, with an
empty build folder, built releases 1.0, 1.1 (ECO 1) and 1.2 from RTL to GDS
and ran every sign-off configuration in ``signoff/`` without the release
bars. It took 3 hours 11 minutes, since the runs of 1176 ps and of 1110 ps
take the patched vector folder in turn. Every configuration passed, the ECO
bench failed on the RTL of release 1.0 as it must, the own checks of all
three releases passed, and the six final DEFs equal the digests of their
release runs:

.. code-block:: text

   SIGNOFF PASS wiq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_tile-900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS wiq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wiq_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS wiq_top-900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
