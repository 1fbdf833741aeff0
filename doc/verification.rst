Verification
============

The RTL is checked against a reference model written from the interface
document. The model (``model/wiq_model.py``) follows both clocks on one time
line in picoseconds, and the vector generator (``model/gen_vectors.py``)
plays rename, the execution clusters and register software against it. It
writes, for each run, the stimulus and the expected value of every output in
every cycle. The testbench (``tb/wiq_tb.sv``) applies the stimulus to
``wiq_top`` and compares every output in every cycle. The tile is tested
where it stands, through the top's testbench.

You build the vectors with ``make vectors`` and run the testbench at both
levels with ``make bench``. ``make function`` adds the mutant draw.

Runs
----

============ ================================================================
Run          What it covers
============ ================================================================
workload     one op to every bank in every cycle with both sources ready;
             prints ``FIGURE issue_rate`` over 1,000 steady cycles (8.000)
random       two seeds of random traffic with dependency chains and idle
             cycles
groups       the free list driven to its limit (15 live groups with
             ``cred_hold`` high), a sweep of free patterns near two free
             groups, and isolation while one group's ops are in banks 4 to 7
limits       bank limits lowered and raised on a full bank (review R4)
rst          ``rst_n`` alone in mid-traffic and a dispatch in the first
             allowed cycle (R5)
regrst       ``reg_rst_n`` alone during a request and an access in the first
             ``reg_clk`` cycle after it (R6)
vecrow       the off and on sequences from a drained row, ops lost and then
             dropped after the rise, dispatch to banks 4 to 7 in every cycle
             around the on transition, two pulses of the minimum width, and
             isolation during ``rst_n`` (R3, R7)
regs         every register, the snapshot and unlisted addresses
wakeup       tags on the bus in the dispatch cycle, the write cycle and later,
             every bank filled to 40 entries, group churn
dropped      enough drops to wrap the 16-bit counter
scan         ``scan_mode`` high with ``scan_en`` low: the reset and clamp
             bypasses, with short resets of both domains
============ ================================================================

The twelve runs take about 10 s of simulation together.

The testbench also checks the clamps of the vector row, which the sign-off
crossing check takes as a qualified crossing. It rebuilds the clamp enable
from the ports as ``pwr_vec_iso`` or ``cred_vec_hold`` (``pwr_vec_iso`` alone
in scan mode), and takes the unclamped issue reports of tiles 4 to 7 from
spare bits of the expected outputs, which the model writes. A run fails if
``pwr_vec_iso`` moves the clamp in a cycle in which a tile of the row
reports, or one cycle after. A run also fails if it raises ``pwr_vec_iso``
and no clamp change on it is checked. Changes on ``cred_vec_hold`` alone are
timed by ``clk`` and are only counted. The run ``isobusy`` breaks the off
sequence on purpose and is not among the sign-off runs. ``make
bench-isobusy`` passes only when the testbench fails it at the clamp check,
and CI runs it. The check does not test that the row is empty at the rise
or the minimum high and low times. The ``groups`` run raises ``pwr_vec_iso``
while ops that are not ready are held in banks 4 to 7, a sequence error whose
outcome is still defined, because no op is reported as the clamp closes.

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and reruns the testbench on
each. Both levels pass their bars (top: 29 of 30 in the full draw, 18 of 20
in control logic; tile: 30 of 30 and 20 of 20). Lines and branches are
covered to 100% at both levels with no exclusion.

Three mutants of the top's draw cannot be caught at the ports:

============================================ ================================
Mutant                                       Reason
============================================ ================================
clock of a payload clock gate inverted       The payload then loads at the
(entry 0 of tile 4)                          falling edge of its write cycle,
                                             from registers that change only
                                             at rising edges, so it holds the
                                             same value half a cycle early.
                                             It is read at least two cycles
                                             later.
one term of the fewer-than-two-free test     Each changed term pairs two
with no allocation, and one with an          groups other than group 15, and
allocation                                   only matters while group 15 is
                                             allocated. Group 15 never is
                                             (review R14).
============================================ ================================

ECO 1
-----

ECO 1 of release 1.1 raises ``cred_hold`` only when no group is free (the
interface document, Dispatch groups; design review, R14). The testbench, model
and cases of release 1.0 stay as they are, and ``eco/eco1_bench.patch``
changes a copy of them. ``make eco1-src`` puts that copy in ``build/eco1/src``
beside the patched RTL, and in ``build/eco1/release_src`` beside the RTL of
release 1.0. ``make eco1-vectors`` writes the vectors of the copy to
``build/eco1/vectors``, which the testbench of both copies reads, and ``make
eco1-bench`` runs the twelve runs on the patched RTL.

What the patch changes:

- The model raises ``cred_hold`` in cycle N after a core reset in N-1, or when
  no group is free in N. It asserts in every cycle that ``cred_hold`` outside
  reset is high exactly when no group is free, and stops on an op kept with
  no open group and no free group. With the reserve of two put back, the
  assertion stops the ``groups`` run at its first cycle with one group free.
- The testbench counts the live groups itself, from the free-group map of
  ``SNAP_GROUPS`` as the register port reads it after a snapshot. The map
  reads zero from a core reset until the next snapshot, so such reads are not
  counted. A run whose vectors ask for it prints ``FIGURE live_groups N``,
  the highest count it read, and fails if it read no map. Only ``groups``
  asks. The sign-off configuration of ECO 1 holds ``bench_live_groups`` to at
  least 16. The check was seen to fail on vectors that ask for the figure and
  take no snapshot, and on vectors whose only free-group read comes before any
  snapshot.
- The generator takes an output folder, can hold a share of the cycles on
  held tags, and can free groups at random intervals. Its rename takes an op
  kept after ``rst_n`` falls as lost in the reset, so that no later op waits
  on its tag.
- The generator watches each directed case below. It prints a line with the
  cycle in which the case happened, and stops with an error when the phase
  times out without it. It was seen to stop on the ``groups`` case with the
  group release that leads to (a) and (b) taken out, and on the ``rst`` case
  with its reset trigger taken out.
- ``groups`` now peaks at 16 live groups with ``cred_hold`` high, and each
  of its two sweeps frees each of the 16 groups as the single free group
  (group 15 is never allocated on release 1.0). ``rst`` releases the ops
  blocked around its last reset before its last traffic phase. In release
  1.0 they never woke, and no op issued or was kept from cycle 1418 to the
  end of the run at cycle 1716. ``regs`` writes a limit above ENTRIES to
  every bank, since each bank has its own comparator and release 1.0 wrote
  such values to banks 2, 4 and 6 alone.

These are the directed cases, with the cycle in which ``make eco1-vectors``
reached each one. No run keeps an op without a group, since the model would
stop there.

====== ============ ==========================================================
Run    Cycle        Case
====== ============ ==========================================================
groups 6497         (a) the last free group is allocated in the cycle after
                    ``cred_hold`` was low, the ops of the next cycle join it,
                    and ``cred_hold`` is high after it
groups 6888         (a) as before, with a second group freed at the edge of
                    the allocation, so the group takes ops in all four of its
                    cycles
groups 6907 to 7145 (a) each of the 16 groups freed at the edge that allocates
                    the last free group, so that it is the one free group and
                    ``cred_hold`` stays low
groups 6497         (b) a dispatch in the first cycle after ``cred_hold``
                    falls, with exactly one group free
groups 7151 to 7700 (c) random traffic at full occupancy: 446 of 550 cycles
                    with all 16 groups live, 40 allocations of the last free
                    group
rst    1767         (d) ``rst_n`` low in the cycle that allocates the last
                    free group, the ops of the next cycle joining it before
                    the internal reset clears it
rst    1820         (d) ops that meet one free group in the first cycle of
                    the internal reset, and are ignored
groups 8717         bank 0 filled to 35 entries, group 15 younger than every
                    other group in entries 33 and 34, both released together
====== ============ ==========================================================

``make eco1-bench`` passed all twelve runs on the patched RTL, with
``bench_live_groups`` 16 and ``bench_issue_rate`` 8.000, in 14.2 s of
simulation.

On the RTL of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-bench-release`` builds the same testbench on the RTL of release
1.0 (``signoff/wiq_top_eco1_release.toml``, design and bench only), and
``scripts/eco1_release_check.py`` reads its run logs. Both RTLs give the same
outputs until the first cycle in which exactly one group is free outside
reset. There release 1.0 raises ``cred_hold``, so the testbench must stop in
that cycle, with ``cred_hold`` expected 0 and got 1. The generator writes that
cycle beside the vectors. A run without such a cycle must pass, and
``groups`` and ``rst`` must fail. The check was seen to fail on the logs of
the patched RTL. Its run gave:

========== ============================================================
Run        Result on the RTL of release 1.0
========== ============================================================
groups     FAIL at clk cycle 199: ``cred_hold`` expected 0, got 1
rst        FAIL at clk cycle 775, the same
random_2   FAIL at clk cycle 2281, the same
limits     FAIL at clk cycle 1121, the same
regs       FAIL at clk cycle 4857, the same
wakeup     FAIL at clk cycle 2478, the same
others     PASS: workload, random_1, regrst, vecrow, dropped and scan never
           have one group free
========== ============================================================

Each directed case needs one free group, and each run stops at its first, so
none of the directed cases is seen to fail on its own there. With the error
limit raised, ``groups`` on release 1.0 reads 15 live groups (free map
``8000``) wherever the patched RTL reads 16.

Mutants and coverage of ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/wiq_top_eco1.toml -j 8 --only
lock,design,bench,mutants,coverage --out build/eco1/function`` passed: 29 of
30 mutants caught in the full draw and 20 of 20 in control logic, lines
283 of 283 and branches 97 of 97 covered, with no exclusion. The survivor is
the inverted clock of the payload clock gate of entry 0 of tile 4, which the
ports cannot show (see above). The four drawn mutants of the new hold logic
(``none_idle`` stuck at 1, its reduction stuck at 0, the hold select
inverted, the hold's reset value) were caught.

The first run of that command, before the ``regs`` limits and the bank 0
case were added, caught 28 of 30 and 19 of 20. It left two more survivors:
the clamp of a limit above ENTRIES in bank 0, and entry 34 of tile 0 taken as
a member of group 13 while it holds group 15. Both are caught now.

The draw holds few terms of the hold logic. So each term was also faulted in
a scratch copy of the patched RTL, outside the project, and the twelve runs
were run on each until one failed: each bit of both free maps stuck at 0 and
at 1 inside the test for no free group, and both tests stuck, 68 faults in
all. Before the case in which each group is freed at the edge of the last
allocation was added, the map after an allocation with bit 0 or bit 1 stuck
at 0 survived. Now all 68 are caught.

Power intent
------------

The power intent (``upf/wiq_top.upf``) puts ``u_tile4`` to ``u_tile7`` in
``PD_VEC`` on the switchable rail ``VDD_VEC`` and the rest of the top in
``PD_TOP``. It names the isolation signal ``clamp_pass``, the name that the
final tops of releases 1.4.1 and 1.2.1 give the net into the clamps.
Releases 1.0 to 1.4 have the same intent with that net's name in their
netlists, ``_01601_`` (``upf/wiq_top_1.0_to_1.4.upf``). No step of the flow
reads the intent, so you hold it to the final top with ``make upf-check``,
where ``UPF_NETLIST``, ``UPF_DEF`` and ``UPF_INTENT`` can name other files
(release 1.0's by default). Each release's own checks take its own intent.
A UPF command that the check does not know fails it. The check confirms the
domains against the netlist and reads the special nets of the DEF, where each
tile's ``VDD`` must be on the rail of its domain. Every output of a vector tile
must reach only AND cells of its own clamp (``u_clamp4`` for ``u_tile4``).
The check follows each clamp enable back through buffers, and every enable
must lead back to the named net. It then evaluates the gates behind that net.
With ``pwr_vec_iso`` high every enable must be 0 in all states of the other
inputs, and copies of the gate must agree.

``make upf-check-bad`` passes only when the check fails on each of eight bad
inputs. Five are UPF files in ``tests/cases/upf/``, and a bypassed clamp, an
inverted enable and a tile on the wrong rail are edited from the real netlist
and DEF at run time. Inputs into ``PD_VEC`` are not checked, and a buffer
between a tile output and its clamp counts as a missing clamp.

900 MHz grade
-------------

The grade of release 1.2 has the function of release 1.1 and is judged by
exactly the testbench, cases and gate benches of release 1.1: the patched
copy in ``build/eco1/src``. Only the vectors change. The model takes the clk
period from ``WIQ_CLK_PERIOD_PS``, 1176 ps when it is unset, and refuses an
odd period and one whose edges would meet those of reg_clk. ``make
eco1-vectors ECO1_PERIOD_PS=1110`` writes the grade's vectors into
``build/eco1/vectors`` with a marker that names the period, and
``scripts/with_vectors.sh PERIOD COMMAND`` writes them where the folder holds
the other period and holds the folder for the whole command, so that no run
of one period reads the vectors of the other.

Each vector header carries the clk period, and the testbench stops with
``clk period N ps differs from the vectors' M ps`` when the period that it
was given (``+period_ns``) is another. ``make grade-bench-period`` runs the
grade's bench on the vectors of 1176 ps and passes only when it fails there
with that line. ``make vectors-1176-check`` holds the 1176 ps vectors to the
SHA-256 of all 143 files of release 1.1 in ``eco/release_1.1_vectors.sha256``.

==================================== ============================================ ========
Run                                  Design                                       Period
==================================== ============================================ ========
sign-off ``bench``, wiq_tile-900     the patched RTL, the tile where it stands    1110 ps
sign-off ``bench``, wiq_top-900      the patched RTL                              1110 ps
sign-off ``gatesim``                 the grade's synthesized and final netlists   1110 ps
                                     of the level, every run from four starts
sign-off ``mutants``, ``coverage``   the patched RTL                              1110 ps
sign-off ``power``, ``ir``           the grade's final layouts, activity of the   1110 ps
                                     ``workload`` run
``make gate`` (grade)                scan shift, reset and off and on on the      1176 ps
                                     grade's final tile and top netlists
``make bench-isobusy`` (grade)       the bad off sequence, which must fail        1110 ps
``make grade-bench-period``          the grade's bench on the 1176 ps vectors,    1176 ps
                                     which must fail
==================================== ============================================ ========

The gate benches in ``tests/gate/`` are locked and drive clk at 1176 ps
themselves. They read no vectors and the netlists run without cell delays,
so the period does not change what they check. ``make grade-checks`` runs
the own checks of the grade, the simulations among them, under
``scripts/with_vectors.sh 1110``.


Power recovery
--------------

Release 1.3 is judged by the locked testbench of release 1.1, run on the
patched RTL with the gating patch on vectors made at 1176 ps, which ``make
vectors-1176-check`` holds byte for byte to release 1.1's. The bench cannot
see the gating, because a slice that is never gated only costs power, so
three checks stand beside it.

The gating assertion (``tests/gating/wiq_gating_check.sv``) checks in every
``clk`` cycle after the tile's reset that each slice's copy of the tags
equals ``wk_tag`` while some entry of the slice is valid with a source not
ready, and is zero otherwise. Its reference is taken from the entries'
``valid_q``, ``src0_ready_q`` and ``src1_ready_q`` flops, never from the
enable. It is a design file of ``wiq_tile-lp`` and ``wiq_top-lp`` and binds
under ``wiq_alloc``, which only the tile's RTL holds, so it runs in all
eight tiles of every RTL run of the bench and compiles to nothing beside a
netlist. Synthesis and the mutant draw skip it (``SYNTHESIS`` is defined
there).

=================================== =========================================== ===========================
Run                                 Design                                      Checks
=================================== =========================================== ===========================
sign-off ``bench``, wiq_tile-lp     the gated RTL, the tile where it stands     the locked bench and the
and wiq_top-lp                                                                  gating assertion
sign-off ``gatesim``                the synthesized and final netlists of       the locked bench
                                    release 1.3
sign-off ``mutants``, ``coverage``  the gated RTL                               the locked bench; the
                                                                                assertion has no instance
                                                                                in the flat mutant copy
``make lp-gating-bad``              three copies with the enable forced on,     each must fail through
                                    from the valid bits alone, forced off       the assertion, the gated
                                                                                tile must pass
``make lp-survivor-bad``            the gated top on ``slice_wake``, and four   each copy must fail at a
                                    copies without the assertion that hold a    mismatch of the bench, the
                                    source of entry 30 ready in ``waiting``     gated top must pass
``make lp-proof``                   the gated RTL with every enable tied on,    equivalence with release
                                    synthesized                                 1.1's tile RTL
``make lp-equiv-tile``,             the gated tile's synthesized, placed and    equivalence with the
``lp-equiv-placed``,                routed netlists                             gated RTL
``lp-tile-equiv``
=================================== =========================================== ===========================

The mutants of the gated tile are killed by the locked bench alone, since
the mutant runs simulate a flat copy of the tile in which the flops' names
are gone and the assertion binds to nothing. A mutant of the enable that
only stops the gating therefore stays unseen there, and ``make
lp-gating-bad`` covers those three cases instead. In the forced-off copy
the workload run passes, because no entry waits for a source in that run.

The mutant draw of the top leaves one survivor in the gating:
``src0_ready_q`` of entry 30 of ``u_tile5`` stuck at 1 in the ``waiting``
term. The op in entry 30 then counts as waiting only while source 1 waits.
If source 0 waits alone and no other entry of slice 3 waits, the slice's tags
are gated, source 0 never wakes and the op never issues. The locked runs
never build that state, because their ready ops cycle through the lowest
entries. The case ``slice_wake`` (``tests/cases/slice_wake.json``) builds it
in banks 1 and 5. It writes 31 ops to entries 0 to 30 of each bank, each with
source 1 ready and source 0 waiting on a held tag of its own, broadcasts the
tags of entries 24 to 29 and lets those ops issue, and then broadcasts the
tag of entry 30 alone. The generator stops unless entry 30 issues exactly
three cycles after its tag. The other entries are then woken, and the case
repeats with source 0 ready and source 1 waiting. It takes 244 ``clk``
cycles, under 0.1 s of simulation. The generator's traffic keys
``held_slot`` and ``fill`` and its steps ``wake_entries`` and
``check_issues`` serve this case.

You can see the case kill the survivor with ``make lp-survivor-bad``. It runs
``slice_wake`` through the sign-off command's ``design`` and ``bench`` steps
on the gated top, and then on four copies without the assertion, in which
``src0_ready_q`` or ``src1_ready_q`` of entry 30 of ``u_tile5`` or
``u_tile1`` is held at 1 in the ``waiting`` term
(``eco/survivor_bad_*.patch``). Each copy must fail in the bench itself at a
mismatch. With the survivor applied, the bench stops at this line:

.. code-block:: text

   run slice_wake: clk cycle 91: iss_valid expected 22, got 2

The copies of source 1 stop at cycle 205, and those of ``u_tile1`` get
``20``. The run lists of ``wiq_top-rp`` and ``wiq_top-rp-busy`` (release
1.4.1) include ``slice_wake``, and in both the sign-off command's draw marks
that mutant caught by it. The lists of ``wiq_top-lp`` and ``wiq_top-sp`` and
their busy twins are as released and still report it.

``make lp-gated-share`` runs the workload on the gated RTL with a counter
bound beside the assertion and prints, for each tile, the slice-cycles in
which the copy was gated.


Waiting workloads
-----------------

Release 1.3.1 adds two cases of its own, ``workload_busy`` and
``workload_mix`` (``tests/cases/``), which the vector generator writes at
1176 ps beside the locked ones. The locked cases, the testbench and their
vectors stay byte-equal to release 1.1's (``make vectors-1176-check``). The
generator refuses a traffic key that it does not know, and ``make
vectors-key-check`` misspells ``noise`` in a copy of the workload case to
see it stop. Release 1.3's generator took the same copy silently and wrote
its vectors.

``workload_busy`` fills every bank to 40 entries with ops that each wait on
a held tag of their own, keeps entries 7, 15, 23, 31 and 39 of every bank
waiting, and broadcasts the other tags in a drawn order. It then dispatches
one ready op to every bank in every cycle for the 1,000-cycle figure window
and wakes the five waiters after it. Its idle tag buses carry fewer repeated
valid tags than the workload's (``noise`` 0.5 against 0.6), so that the
buses toggle at least as often. ``workload_mix`` lets each source wait with
probability 0.4 on a producer still in flight, and 20% of the waiting sources
wait on a producer whose tag follows 8 to 30 cycles after it issues. The
generator prints what it drew, and over the figure window 39.6% of the
sources waited, 19.9% of them on a long producer.

================ ============ ==================== ==================== ==============
Case             Issue rate   Gated window         Tag-bus toggles a    Waiting
                              slice-cycles         cycle                sources
================ ============ ==================== ==================== ==============
workload         8.000        40,000 of 40,000     62.10                none
workload_busy    8.000        0 of 40,000          62.58                5 entries a
                                                                        bank
workload_mix     5.811        20,261 of 40,000     not held             39.6%
================ ============ ==================== ==================== ==============

The mix issues 5.8 ops a cycle, because its waiting ops hold dispatch groups
longer, and ``cred_hold`` stops dispatch while the group reserve is taken.
Over all tiles its slices 0 to 4 are gated in 0.03%, 3.3%, 51.7%, 98.2% and
100% of the window's cycles, since the waiting ops fill the low entries.

================================ ============================================ ==========================
Run                              Design                                       Checks
================================ ============================================ ==========================
sign-off ``bench``,              the gated RTL with the gating assertion,     the locked bench on
wiq_tile-lp-busy and             twelve runs: workload_busy, workload_mix,    both cases, issue rate
wiq_top-lp-busy                  groups and nine more locked runs             from workload_busy
sign-off ``gatesim``             release 1.3's synthesized and final          the same runs
                                 netlists
sign-off ``mutants``,            the gated RTL                                the bars again on the
``coverage``                                                                  busy run list
``make lp131-share``             the gated RTL of the top with the            bench pass and the
                                 assertion and the share counter, workload,   gated share per tile and
                                 workload_busy and workload_mix               slice over the window
``make lp131-busy-check``        the logs and vectors of lp131-share          issue rate 8.000, at most
                                                                              2% gated in every tile,
                                                                              toggles at least the
                                                                              workload's
``make lp131-busy-check-bad``    the workload case, and bad inputs the        each must fail for its
                                 check writes itself                          own reason
``make lp131-slice-off``         a copy with slice 4's enable held off,       the bench itself must fail
                                 without the assertion                        workload_busy
================================ ============================================ ==========================

The share counter (``tests/gating/wiq_gating_share.sv``) counts by the
bench's clock, so that a tile whose clock stops while the vector row is off
still counts the window's cycles. ``make lp131-busy-check-bad`` sees the
check fail the workload case for its gating alone, and its self-test fails a
log with an issue rate of 7.999, a log missing one tile's window line, a copy
of the busy vectors with the buses held in the window and a cut vector file,
each for its own reason.

With slice 4 held off, the bench stops ``workload_busy`` at
``run workload_busy: clk cycle 75: iss_valid expected ff, got fe``. That
cycle lies just after the fill's held tags are broadcast, before the figure
window. Bank 0 was to issue an op of entries 32 to 38, whose tag went out
while slice 4 compared nothing, so the bench sees a lost wakeup in the top
slice without the assertion.


Register port mend
------------------

Releases 1.4.1 and 1.2.1 keep ``req_seen`` in core reset while the
synchronized request is high (the interface document, Register port). The
model follows the mended crossing for every release, because its vectors of
the locked cases stay byte-equal at 1176 ps and 1110 ps. It also checks the
read data of a read performed before a core reset and acknowledged after the
reset began, since the core reset leaves the hold register as it is.

The case ``regport_reset`` lowers ``rst_n`` at each distance from 3 clk edges
before to 4 after the perform edge of a read of ``LIMIT_0``. A read of ``ID``
is queued behind it and raised as soon as ``reg_ack`` is low. Each distance
runs once with software that lowers ``reg_req`` at the edge at which it sees
``reg_ack`` high and once with software that holds it three ``reg_clk``
cycles longer, 16 rounds in all. ``LIMIT_0`` is written to a new value before
each round, so that no two reads expect the same data. The case ends with
held writes of ``LIMIT_3`` and of ``SNAPSHOT`` that meet a core reset, each
once performed before the reset and once after it. Access steps take
``hold`` (the ``reg_clk`` cycles for which ``reg_req`` stays high after
``reg_ack``) and ``core_reset`` (the distance from the perform edge and the
length, in clk cycles). The generator raises such a request one cycle late,
so that ``rst_n`` can fall before the perform edge, and it refuses an access
key that it does not know.

``make rp-bench`` runs the three run lists on the mended copies, and ``make
rp-bench-release`` (1176 ps) and ``make rp900-bench-release`` (1110 ps) run
them on the RTL without the mend, where
``regport_reset`` must fail on ``reg_ack`` or ``reg_rdata`` and every other
run must pass.

============================ ====================== ======== =================================
Run list                     RTL                    Period   Result
============================ ====================== ======== =================================
wiq_top-rp                   ``build/rp/src``       1176 ps  12 of 12 pass, 9.4 s
wiq_top-rp-busy              ``build/rp/src``       1176 ps  12 of 12 pass, 8.8 s
wiq_top-rp900                ``build/rp/src900``    1110 ps  12 of 12 pass, 9.8 s
wiq_top-rp, wiq_top-rp-busy  release 1.4's          1176 ps  ``regport_reset`` fails at
                             (``build/lp/src``)              ``reg_clk cycle 105: reg_ack
                                                             expected 1, got 0``, 11 pass
wiq_top-rp900                the grade's            1110 ps  ``regport_reset`` fails at
                             (``build/eco1/src``)            ``reg_clk cycle 102: reg_ack
                                                             expected 1, got 0``, 11 pass
============================ ====================== ======== =================================

Both failures fall in the third round, in which ``rst_n`` falls one clk edge
before the perform edge. The read is performed and the internal reset begins
at the next edge. The mended port keeps ``req_seen`` and acknowledges during
the reset, while the released port clears it and acknowledges only after it
has performed the read a second time. ``regport_reset`` takes 0.8 s of the
simulation time above. The case does not combine a core reset with a port
reset or a stopped ``reg_clk``.

Each new run list holds ten or eleven locked runs. ``wiq_top-rp`` leaves out
``dropped`` and ``scan``, and ``wiq_top-rp-busy`` leaves out random seed 1
and ``wakeup``, so every locked run stays in one of the two. Both lists draw
the same mutants from the mended RTL, 30 over all modules and 20 in control
logic. Besides the payload clock gate's
survivor of every earlier draw, each leaves one that the other list
catches: in ``wiq_top-rp`` the core reset pin stuck in the logic of
``rst_pin``, which ``scan`` catches, and in ``wiq_top-rp-busy`` a constant
bit of the group compare in ``u_tile7.u_select``, which ``wakeup`` catches.
