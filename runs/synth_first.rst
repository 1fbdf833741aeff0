First synthesis
===============

Both levels were synthesized at full size with ENTRIES at 32, at the slow
corner with LVT cells only, registers kept by name and polarity, and the
functional SDC of each level. The top was built with the eight tiles as
black boxes. Each level took under two seconds on four threads.

.. code-block:: sh

   make synth
   make equiv-tile

Results
-------

=================================== ============ ============
Figure                              ``wiq_tile`` ``wiq_top``
=================================== ============ ============
cells                               14,726       9,715
flip-flops                          1,781        1,438
clock gates                         32           4
inverters                           1,402        2,394
buffers                             4            3
other logic                         11,507       5,876
area (um2)                          2,025.1      1,205.2
LVT share                           100%         100%
slack by the layout estimate (ps)   +9           +22
slack by ideal clocks (ps)          -13          -93
=================================== ============ ============

Most inverters sit behind flip-flops. The only flops with a scan twin have
an inverted output, and every register keeps its stored polarity. Buffers
are left to layout, and the layout estimate counts them as built. The
synthesis log lines behind these figures are kept in
``tools/logs/synth_first.txt``.

The tile's worst path is the wakeup compare from ``wk_tag`` into a source
ready bit, which has 479 ps inside the tile. By ideal clocks with unbuffered
fan-out it misses by 13 ps. The top's worst path by ideal clocks runs from
``disp_valid[4]`` through the 16-bit dropped-op counter in ``wiq_regport``,
whose increment was built as a long carry chain, and misses by 93 ps. The
layout estimate meets both.

The top's count of 9,723 in the log includes the eight tile instances.

ENTRIES
-------

The tile was synthesized at five values of ENTRIES, each from a copy of
``wiq_pkg.sv`` under ``build/synth/entries``.

======= ======= ===== ========== ============= ===============
ENTRIES Cells   Flops Area (um2) Estimate (ps) Ideal (ps)
======= ======= ===== ========== ============= ===============
24      11,364  1,373 1,548.2    +11           -8
28      13,043  1,577 1,786.0    +10           +5
32      14,726  1,781 2,025.1    +9            -13
36      16,507  1,985 2,277.6    +15           -67
40      18,303  2,189 2,509.3    +10           -74
======= ======= ===== ========== ============= ===============

One entry costs 420 cells between 24 and 32 and 447 between 32 and 40, 434
on average. The plan's 23,000 cells would need about 51 entries, so the
value nearest within 24 to 40 is **ENTRIES = 40**, at 18,303 cells. That is
4,700 cells under the plan. Note that every wakeup bus bit then drives 82
comparator inputs, and the ideal-clock miss of the wakeup path grows to 74
ps, so the wakeup buffering at placement decides whether 40 holds.

Threshold flavours
------------------

These runs used a scratch copy of the synthesis script that also read the
SLVT libraries. Synthesis can only put a price on the leakiest flavour of the whole design
and cannot hold SLVT to the wakeup and select paths. With SLVT allowed, the
tile took SLVT cells wherever they saved area, not only on those paths.

=================== ======= ========== ===============
Libraries           Cells   SLVT cells Estimate (ps)
=================== ======= ========== ===============
LVT only            14,726  0          +9
LVT and SLVT        14,732  324        +6
LVT, SLVT priced up 14,691  4          +6
=================== ======= ========== ===============

LVT alone meets the estimate, so the script maps LVT only and SLVT is left
to timing repair after placement.

Equivalence
-----------

The tile netlist was proved equal to its RTL in 3 s, with ``scan_en`` held
at 0 and ``scan_out`` removed from both sides. The check matched registers
by function. A check that pairs every register by name gave no answer.
A copy of the netlist with one ``AND2x2`` changed to ``OR2x2`` was found not
equal, so the job does catch a fault. The verdicts are kept in
``tools/logs/synth_first.txt``.

Constraint checks
-----------------

The first tile SDC cut the scan ports in func with false paths. The early
sign-off check failed on them, because the synthesized tile has no scan
flops yet, so ``scan_in`` drives nothing and ``scan_out`` is tied low. The
scan ports are now timed in every mode instead, at the issue port's 30% in
func. The first top check in shift also found 100 unconstrained endpoints
behind the clock gates of the vector row. The kit's clock gate passes no rising edge in the
timer when its test enable is held high, so the check now reads a copy of
the Liberty without that arc condition, as sign-off does.

============================================= ============================== ==============
Check                                         Before                         After
============================================= ============================== ==============
sign-off early, tile exceptions               2 of 6 match no path, FAIL     PASS
own check, top shift                          100 unconstrained endpoints    PASS
own check, all five modes                                                    PASS
sign-off early, tile                                                         PARTIAL
sign-off early, top, tile as black box                                       PARTIAL
============================================= ============================== ==============

PARTIAL is the best verdict of an early run. With the tile's synthesized
timing view in place of the black box, the top's constrained and exceptions
checks passed too. Its sdc check then failed only because one view stood
for every corner and counted as typical, which asks for a 10% derate.

A scratch copy of ``wiq_tile_func.sdc`` with ``wr_*`` misspelled as
``wrr_*`` failed both checks.

.. code-block:: text

   check_sdc: Warning 366: wiq_tile_func.sdc line 22, port 'wrr_*' not found.
   check_sdc: Warning: There are 49 input ports missing set_input_delay.
   check_sdc: FAIL, 4 findings in build/synth/bad/sdc/wiq_tile_func.sdc
   FAIL  constrained  18 of 19 items passed, 30 s
           fail input_delay/func: 49 inputs have no set_input_delay: wr_dst_tag[0], wr_dst_tag[1], ...
   FAIL  sdc          19 of 20 items passed, 31 s
           fail read/func: .../wiq_tile_func.sdc:22, .../wiq_tile_func.sdc:23: port 'wrr_*' not found

Not checked
-----------

The scan chains are not stitched, so the shift paths through the flops and
the scan outputs were not timed. Slack here comes from the synthesis
estimate and ideal clocks, and no hold was timed. The tile's timing view
was written before a clock tree exists, and its arcs serve only to show
that the top's constraints reach every pin.
