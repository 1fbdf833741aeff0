Sign-off of every configuration
===============================

``make signoff`` rebuilds both levels of every release from a clean
checkout, runs each sign-off configuration in ``signoff/`` and then the own
checks of each release. This record covers one such run, taken in parts so
that they could run side by side. Each part ran in a fresh clone with an
empty build folder and no home folder set, on four threads a sign-off run.
The parts of releases 1.0, 1.2 and 1.3 ran at ``08af4a6``, and the rest at
``082ccde``, which adds the power intent of releases 1.0 to 1.4. The first
part started at 03:01 and the last ended at 07:25.

Results
-------

=========== ========= ================================ =============================================
Releases    Commit    Command                          Result
=========== ========= ================================ =============================================
1.0         08af4a6   ``make -k signoff-1.0``          ``wiq_tile`` and ``wiq_top`` PASS, TT runs
                                                       done; ``final-checks`` fails at
                                                       ``upf-check`` and ``upf-check-bad`` alone
1.1         082ccde   ``make -k signoff-eco``          ``wiq_tile`` and ``wiq_top-eco1`` PASS, every
            (on 1.0's ``eco1-bench-release``           own check passed, the ECO bench fails on the
            build)                                     RTL of release 1.0 as it must
1.2         08af4a6   ``make -k grade-signoff``,       ``wiq_tile-900`` and ``wiq_top-900`` PASS;
                      ``make -k grade-checks``         the checks fail at ``upf-check`` and
                                                       ``upf-check-bad`` alone, and make then
                                                       stops before ``grade-bench-period``
1.3, 1.3.1  08af4a6   ``make -k lp-signoff             the four runs PASS; ``lp-checks`` fails at
                      lp131-signoff``, ``make -k       ``upf-check`` and ``upf-check-bad`` alone,
                      lp-checks``, ``make -k           and ``lp131-checks`` passes
                      lp131-checks``
1.4         082ccde   ``make -k sp-signoff``,          the four runs PASS, every own check passed
                      ``make -k sp-checks``
1.4.1       082ccde   ``make -k -j2 rp-signoff``,      ``wiq_tile-sp``, ``wiq_tile-sp-busy``,
                      ``make -k rp-checks``            ``wiq_top-rp`` and ``wiq_top-rp-busy`` PASS,
                                                       every own check passed
1.2.1       082ccde   ``make -k rp900-signoff``,       ``wiq_tile-900`` and ``wiq_top-rp900`` PASS,
            (on 1.2's ``make -k rp900-checks``         every own check passed
            build)
=========== ========= ================================ =============================================

On the builds of releases 1.0, 1.2 and 1.3 the clone was then brought to
``082ccde``, and ``make upf-check upf-check-bad`` passed on each, with 8
of 8 bad inputs failed. ``make grade-bench-period`` then passed on the
grade's build.

Every sign-off run that passed gave the figures of its release run:

================ ========= ======= ================ ========= =======
Configuration    Setup     Hold    Configuration    Setup     Hold
================ ========= ======= ================ ========= =======
wiq_tile         +36.9 ps  +7.1 ps wiq_tile-lp      +34.2 ps  +11.5 ps
wiq_top          +51.4 ps  +16.8   wiq_top-lp       +41.1     +16.6
wiq_top-eco1     +51.1     +16.8   wiq_tile-lp-busy +34.2     +11.5
wiq_tile-900     +23.3     +9.8    wiq_top-lp-busy  +41.1     +16.6
wiq_top-900      +9.2      +16.7   wiq_tile-sp      +30.3     +11.7
wiq_top-rp900    +9.3      +16.7   wiq_top-sp       +50.7     +16.6
wiq_top-rp       +50.5     +16.6   wiq_tile-sp-busy +30.3     +11.7
wiq_top-rp-busy  +50.5     +16.6   wiq_top-sp-busy  +50.7     +16.6
================ ========= ======= ================ ========= =======

The power intent check
----------------------

At ``08af4a6`` the power intent names the isolation signal ``clamp_pass``,
the name that the final tops of releases 1.4.1 and 1.2.1 give the net into
the clamps. The final tops of releases 1.0 to 1.4 hold the same net as
``_01601_``, so the check fails on them, here on release 1.0:

.. code-block:: text

   upf-check: the enables of 128 clamp cells lead back through 1 to 6 buffers to _01601_ (INVx6_ASAP7_75t_SL _09929_/Y)
   upf-check: error: isolation signal clamp_pass is not in the netlist (tried clamp_pass)
   upf-check: 1 errors

The self-test then cannot judge one of its bad inputs, as its baseline
already has the error that the input must raise:

.. code-block:: text

   upf-check:   isolation signal absent: the baseline already has an error with 'is not in the netlist'
   7 passed, 1 failed

The netlists of releases 1.0 to 1.4 keep their DEF digests, so they are not
changed. ``082ccde`` gives those releases their own intent,
``upf/wiq_top_1.0_to_1.4.upf``, which differs from ``upf/wiq_top.upf`` in
the name of the isolation signal alone. The final top of each of the five
holds the net by that name, driven by one inverter (INVx3 to INVx8):

======= =============================== ============== ==========
Release Final top                       Root of the    Check at
                                        enables        082ccde
======= =============================== ============== ==========
1.0     ``build/top``                   ``_01601_``    PASS
1.1     ``build/eco1/top``              ``_01601_``    PASS
1.2     ``build/g900/top``              ``_01601_``    PASS
1.3     ``build/lp/top``                ``_01601_``    PASS
1.4     ``build/sp/top``                ``_01601_``    PASS
======= =============================== ============== ==========

``make rp-upf-check-unnamed`` still fails release 1.4's netlist with the
intent of release 1.4.1. On release 1.0's build at ``082ccde``, ``make
handoff`` collected 27 files, with ``wiq_top.upf`` taken from
``upf/wiq_top_1.0_to_1.4.upf``, and the check passed on that file with the
hand-off's own netlist.

The four-state lines
--------------------

The output of ``final-checks`` also holds lines such as these:

.. code-block:: text

   ERROR: tests/gate/top_harness.svh:90: offon: rail off, cycle: output unknown with the clamps closed: iss_valid xxxx1111 ...
   offon: 2962 errors

They come from ``make gate-offon-bad``, which holds the clamp enables open
and passes only when the off and on run then fails. In every part the off
and on run itself passed (``gatesim: offon PASS``), and so did the bad run
(``gatesim: offon-bad PASS ..., the bench failed on unknowns past the open
clamps``).

Not run
-------

``make signoff`` did not run as one command in one checkout. The hand-offs
are not part of it, and of them only release 1.0's was collected again.
