Release 1.1
===========

Release 1.1 is commit ``525f362``: the tile of release 1.0 and the top of
ECO 1 (``eco1.rst``). ``make release THREADS=8`` was run in a fresh clone of
that commit, beside the folder of locked limits, with an empty build folder.
It synthesized both levels and built the tile and the top of release 1.0
from floorplan to their final layouts, built ECO 1 on that top, signed off
the tile and the ECO top with the release bars (``--release``), ran power
and drop again at the typical corner, ran the project's own checks on the
ECO layout, compared the final layouts of release 1.0 with the release run
of ``4dd1439`` and collected the hand-off of release 1.1. It took 50
minutes on 15 cores and exited 0.

Sign-off
--------

======================= ================================= =========================
Run                     Verdict                           Figures
======================= ================================= =========================
wiq_tile, release       SIGNOFF PASS, 28 checks passed,   setup +36.9 ps, hold +7.1
                        none open                         ps, 7.40 mW
wiq_top-eco1, release   SIGNOFF PASS, 31 checks passed,   setup +51.1 ps, hold
                        none open                         +16.8 ps, 67.8 mW, drop
                                                          1.699%, 16 live groups
wiq_tile, TT            power, ir and lvs pass            8.65 mW, drop 0.368%
wiq_top-eco1, TT        power and ir pass                 78.85 mW, drop 1.526%
======================= ================================= =========================

The lock check compared both locked limits files and the locked RTL and
constraints with the clone and passed at both levels. The record check
compared every main figure with ``signoff.csv`` and passed at both levels.
The tile's figures equal those of release 1.0. The check lines of the ECO
top are in ``signoff_wiq_top_eco1.txt``. DRC ran on the sign-off command's
sample of windows (36 of 64 in the tile, 113 of 561 at the top).

Own checks
----------

=============================== ====== ========================================
Check                           Result Figures
=============================== ====== ========================================
flat timing                     PASS   setup +64.2 ps at SS, hold +5.1 ps at FF
utilization and channels        PASS   tile 51.7%, channels 10.044 um, bands
                                       11.88 um
SLVT share                      PASS   block 2.8%
clock skew                      PASS   tile 23.5 ps, top 16.2 ps at SS
placed instances                PASS   195,354 (204,074 with taps)
drop sums at SS and TT          PASS   worst tile sum 1.445%, 1.806% at 1.25
                                       times the power
UPF check and its bad inputs    PASS   6 of 6 bad inputs fail
bad off sequence                PASS   ``isobusy`` fails at the clamp check
scan shift                      PASS   4 tile chains, 11 top chains
four-state reset                PASS   both levels
four-state off and on           PASS   no unknown past the clamps, all eight
                                       banks issue again
off and on, clamps open         PASS   the testbench fails, 2,962 errors
layout checks                   PASS   top 9 of 9
cone check                      PASS   0 registers whose next state differs
release 1.0 rebuilt             PASS   ``build/tile/9_final.def: OK``,
                                       ``build/top/10_final.def: OK``
hand-off                        PASS   25 files, manifest verified
=============================== ====== ========================================

The ECO top's final DEF equals that of the ECO run in ``eco1.rst`` byte for
byte, so the figures there are those of this run too. The hand-off's
manifest gives release 1.1 for the 12 files of the top and 1.0 for the 11
files of the tile, and the pin order equals the committed one. The GDS files
differ from earlier builds of the same DEF only in their time stamps.

CI
--

``.ci/run`` with no home folder set passed all 19 steps in 14 minutes in a
fresh clone of ``8459d69``, whose sources equal those of ``525f362``
(only ``runs/signoff.csv`` differs).
