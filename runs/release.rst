Release 1.0
===========

Release 1.0 is commit ``4dd1439``. ``make release THREADS=8`` was run in a
fresh clone of that commit with an empty build folder. It synthesized both
levels, built each from floorplan to GDS and views, and ran the sign-off
command with the release bars (``--release``) at both levels, power and drop
again at the typical corner, the project's own checks on the final layouts
and the hand-off. It took 48 minutes on 15 cores, the top's layout and
the tile's typical run side by side.

Sign-off
--------

===================== ================================= =========================
Run                   Verdict                           Figures
===================== ================================= =========================
wiq_tile, release     SIGNOFF PASS, 27 checks passed,   setup +36.9 ps, hold +7.1
                      none open                         ps, 7.40 mW, drop 0.366%
wiq_top, release      SIGNOFF PASS, 29 checks passed,   setup +51.4 ps, hold +16.8
                      none open                         ps, 67.8 mW, drop 1.699%
wiq_tile, TT          power and ir pass, lvs passes     8.65 mW, drop 0.368%
wiq_top, TT           power and ir pass                 78.8 mW, drop 1.526%
===================== ================================= =========================

The check lines are in ``signoff_wiq_tile.txt`` and ``signoff_wiq_top.txt``.
The lock check reads N/A in a clone without the folder of locked limits
beside it. ``signoff lock`` in the working checkout compared both locked
files with the project's copies and passed. The record check compared every
main figure with ``signoff.csv`` and passed at both levels. DRC ran on the
sign-off command's sample of windows (36 of 64 in the tile, 113 of 561 at
the top).

Own checks
----------

============================ ====== ============================================
Check                        Result Figures
============================ ====== ============================================
flat timing                  PASS   setup +68.8 ps at SS, hold +5.2 ps at FF
utilization and channels     PASS   tile 51.7% at the floorplan, channels 10.044
                                    um, bands 11.88 um
SLVT share                   PASS   block 2.8%
clock skew                   PASS   tile 23.5 ps, top 16.2 ps at SS
placed instances             PASS   195,400 (204,120 with taps)
drop sums at SS and TT       PASS   worst tile sum 1.445%, 1.81% at 1.25 times
                                    the power
UPF check and its bad inputs PASS   32 of 32 outputs clamped in each vector
                                    tile; 6 of 6 bad inputs fail
bad off sequence             PASS   ``isobusy`` fails at the clamp check
scan shift                   PASS   4 tile chains, 11 top chains
four-state reset             PASS   both levels
four-state off and on        PASS   1,442 cycles, no unknown past the clamps
off and on, clamps open      PASS   the testbench fails, 2,962 errors
layout checks                PASS   tile 8 of 8, top 9 of 9
hand-off                     PASS   25 files, manifest verified
============================ ====== ============================================

The records ``ir.rst``, ``gate_sims.rst`` and ``metrics.rst`` give the
figures in full. The layouts, and so every figure, equal those of the clean
rehearsal run of ``0401aae`` and of a first release attempt of ``705b64d``.

Earlier attempts
----------------

The first attempt, of ``7689661``, stopped after the tile's sign-off,
because the tile's typical run was given the corner ``TT,lvs`` and failed on
power and ir. The Makefile joined ``lvs`` to the end of an option list that
ended with ``-D power_corner=TT``. The second, of ``705b64d``, passed every
check, but its hand-off carried the pin order of the first sign-off's
layout, since the scan bypass change had moved pins within their edge spans
and the page was written again only by hand. The hand-off now writes the pin
order from the final top and fails unless the committed page equals it,
which it did on ``705b64d``.

Pictures
--------

``wiq_tile.png``, ``wiq_top.png`` and ``wiq_top_small.png`` show the release
layouts, drawn with ``make tile-picture`` and ``make top-route-picture``
(``PICTURE_RESOLUTION=0.4`` for the small one) from the layouts of
``705b64d``, whose final DEFs equal those of ``4dd1439`` byte for byte. The
tile and top routing records show the same files, so their pictures are now
of the release and not of the first sign-off.
