Closure of the review findings R15 to R17
=========================================

Four changes followed the first sign-off. The vector row got a VDD_VEC bump
over every tile column, ``pwr_vec_iso`` was left live in mode func, the
scan-mode bypasses went behind ``wiq_scan_mux``, and power and drop are now
analysed at SS as well as TT. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
was run as a rehearsal in a fresh clone of commit ``0401aae``, with an empty
build folder, in 76 minutes. Both levels gave SIGNOFF PASS, and its figures
were recorded in ``signoff.csv`` for the release run to compare with.

Changes and what they gained
----------------------------

=========================== ======================== ==========================
Item                        First sign-off           Rehearsal (``0401aae``)
=========================== ======================== ==========================
VDD_VEC drop, top           1.80% at TT              1.08% at SS, 1.02% at TT
VDD drop, top               1.52% at TT              1.60% at SS, 1.50% at TT
VSS drop, top               1.43% at TT              1.70% at SS, 1.53% at TT
tile drop (VDD, VSS)        0.373%, 0.369% at TT     0.366%, 0.357% at SS,
                                                     0.368%, 0.367% at TT
``pwr_vec_iso`` in func     held at 0, not seen by   live, 1 synchronizer, 244
                            the crossing check       qualified and 12 other
                                                     crossings listed, 13 of 13
                                                     items pass
reset bypasses              OA222 cells rewritten    ``wiq_scan_mux``, no
                            to OA22 by the top       netlist edit; equiv 6 of 6
                            floorplan stage          and reset crossings pass
tile setup, hold            +34.4 ps, +8.0 ps        +36.9 ps, +7.1 ps
top setup, hold             +52.2 ps, +16.8 ps       +51.4 ps, +16.8 ps
flat setup, hold (FF)       +68.8 ps, +8.0 ps        +68.8 ps, +5.2 ps
power (workload)            78.4 mW at TT            67.8 mW at SS, 78.8 mW at
                                                     TT
synthesized cells           tile 18,303, top 9,773   tile 18,317, top 9,905
placed instances, block     not counted              195,400 (204,120 with
                                                     taps)
=========================== ======================== ==========================

The VSS and VDD drops rose at the top because the slow corner's supply is
0.63 V against 0.70 V, so the same current is a larger share of it. The
worst VDD and VSS points lie in the south band at the die edge, not at a
tile. The VDD_VEC drop fell by 0.7 points, since tile 7 now has its own
bump, and keeps 43% of its 1.9% share in hand at the worse corner, against
the 15% asked. At the tile the typical corner is the worse by 0.002 points, because
the tile's power is 8.65 mW at TT and 7.40 mW at SS. Both corners' runs are
part of ``make signoff``, and both must pass.

The top's own cells rose by 132 at synthesis and 106 as placed. The
bypasses are now kept kit cells, two for each of the five in the top, and
synthesis and repair now time the paths of ``pwr_vec_iso`` into the clamp
enable and the counters, which case analysis held constant before.

What failed on the way
----------------------

- The power grid stage now stops on a vector row assignment that breaks the
  rules. It was seen to fail on the first assignment (no VDD_VEC bump over
  ``u_tile7``) and on the one that review R15 describes (no VSS bump within
  50 um of ``u_tile7``), with ``bumps: u_tile7 lacks a VDD_VEC bump over it
  or a VSS bump within one pitch``.
- The first typical-corner run of the top found no tile run, because a run of
  power and drop alone does not read the tile's GDS, by which the top finds
  it. The top then counted the tiles at 0 mW and read 0% on VDD_VEC. The
  tile's typical run now includes ``lvs``, which reads the GDS, and ``make
  drop`` fails when the top's note does not count each tile with the tile
  run's power. It was seen to fail on that run.
- The testbench's new clamp assertion failed the runs ``vecrow`` and
  ``regs``, which raised ``pwr_vec_iso`` while banks 4 to 7 still issued.
  With the isolation request live and asynchronous, the outcome of that case
  is a race in the credit flops, so the interface now makes it a sequence
  error with minimum high and low times. Both runs drain the row first. The
  run ``isobusy`` keeps the bad case and must fail.

Unchanged or not checked
------------------------

The tile's hold slack fell from +8.0 to +7.1 ps, and the flat hold at FF
from +8.0 to +5.2 ps, both still positive. The chain from tile 4 to tile 7
through the clamps is listed as an ``other`` crossing in func, which the
sign-off command takes on its reason alone. The ``cred_hold`` reserve of one
free group, which review found without fault, was not applied.
