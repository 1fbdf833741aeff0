Clean rebuild
=============

``make signoff THREADS=8`` was run in a fresh clone of commit ``6a49c1b``,
with an empty build folder and no sibling folder of locked limits (so the
lock check was not applicable). It synthesized both levels, built the tile
and the top from floorplan to GDS and views, ran the full sign-off of each
level, and then the project's own checks on the final layouts. It took
about 95 minutes, most of it in the two sign-off runs.

Results
-------

=================== ============================ ===========================
Step                Result                       Figures
=================== ============================ ===========================
tile sign-off       SIGNOFF PASS, 26 checks      setup +34.4 ps, hold +8.0
                                                 ps, 8.57 mW, IR 0.373%
top sign-off        SIGNOFF PASS, 29 checks      setup +51.7 ps, hold +7.7
                                                 ps, 78.06 mW, IR 1.80%
utilization         PASS                         tile 51.7%, channels
                                                 10.044 um
SLVT share          PASS                         block 3.6%
clock skew          FAIL                         top clk 169.2 ps
flat timing         FAIL                         hold -1.3 ps at FF
scan shift          PASS                         4 and 11 chains
four-state reset    PASS                         both levels
off and on          PASS                         final netlists
layout check, tile  PASS                         8 of 8
=================== ============================ ===========================

The sign-off figures are equal to those of the incremental runs in the main
build folder, to the last digit, so the flow repeats at its pinned thread
counts.

The two failures were faults found in this run and mended afterwards in
commit ``dd9b2ec``:

- The skew report counted the tiles' clock pins as top registers. They sit
  at 184 ps against 342 ps for the top's flops, which gave 169 ps of skew.
  Hardened blocks are now left out, and the top reads 15.0 ps, as sign-off
  does. The tiles' registers are compared with the top's mean separately
  (6.8 ps apart at SS).
- Flat timing across both levels read -1.3 ps of hold at FF on the input
  path of ``u_dispatch3.wr_src0_tag[9]``, which the top alone timed at +7.7
  ps. With both levels flat, the mean clock arrival that the port budgets
  count from takes in the tiles' registers. The top's ECO stage now pads
  hold to 15 ps, which took the routed top from +5.4 ps to +17.1 ps of hold
  with setup unchanged.

The top's layout check did not run, because the first failure stopped the
target. The target now runs every check in one pass.
