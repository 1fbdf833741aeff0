Design review
=============

The plan of Whirligig-IQ was reviewed against its requirements before the
design work started, by reviewers who had no part in the plan. Each finding
below came with a failing case, and the plan was fixed as stated. Later
findings from reading the plan again are entered in the same table. The last
column names the test or run that covers the finding, and says plainly where
that test or run does not exist yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With all dispatch registers at the centre of the middle band, the cut
       west of the centre carries about 516 wires against about 528 usable
       horizontal tracks, and dispatch from column 0 travels about 240 um.
     - serious
     - Each column's dispatch registers, in-flight compare and write drivers
       sit in the band above that column. Only ``disp_valid``, the stamp and
       the group flags go to the centre. The snapshot reads out over one
       32-bit bus.
     - Top global route: no overflow in the middle band, by region, in the
       top placement record. Dispatch paths timed at placement (+47.7 ps).
   * - R2
     - Splitting M7 to M9 at the vector row also cuts VSS, so tiles 4 to 7
       reach VSS only through the package, and LVS and IR see two VSS nets.
     - serious
     - Only VDD and VDD_VEC are split. VSS runs unbroken across the block.
     - The top grid joins VSS in metal across the split, and the layout
       check's supply test fails when the joins are removed. The top's LVS
       and grid checks at sign-off (runs/signoff_wiq_top.txt) pass with one
       VSS net, and the drop record (runs/ir.rst) reads VSS at every tile.
   * - R3
     - An op sent to bank 4 while the row is still held in reset after
       ``pwr_vec_iso`` falls is written into a tile in reset and never
       issues, so its group never frees and its credit is lost.
     - serious
     - ``row_off`` (synchronized ``pwr_vec_iso`` OR the reset-hold flag)
       governs drops, count clearing and ``cred_vec_hold``. The clamps open
       only when the row's reset ends.
     - Testbench run ``vecrow``. Four-state off and on simulation of the
       final netlists of both levels (runs/gate_sims.rst).
   * - R4
     - "Withheld while a bank holds more than its limit" either never binds
       or never releases, and the off sequence waits for credits that never
       come.
     - serious
     - Withheld count W against T = ENTRIES - limit, withheld at issue while
       W < T, returned one per idle cycle while W > T. The off sequence
       writes the limits back to ENTRIES first.
     - Testbench run ``limits``.
   * - R5
     - ``cred_hold`` followed only the free groups, so it was low during
       ``rst_n`` and an op sent then was cleared with its credit.
     - serious
     - ``cred_hold`` and ``cred_vec_hold`` reset to 1 and fall only after
       the internal reset ends. Ops are ignored while the internal reset is
       active.
     - Testbench run ``rst``.
   * - R6
     - A write started just before ``reg_rst_n`` could complete during the
       port's reset.
     - serious
     - The request crosses from a ``reg_clk`` flop that the synchronized
       ``reg_rst_n`` clears.
     - Testbench run ``regrst``.
   * - R7
     - Ops sent to an off bank were dropped without their credit, so after
       ENTRIES drops the bank could never issue again.
     - minor
     - A dropped op's credit is returned and the drop is counted.
     - Testbench run ``vecrow``.
   * - R8
     - Flat synthesis can merge a clamp into later logic, and repair can put
       an always-on buffer on the unclamped net.
     - minor
     - ``wiq_clamp`` is its own hierarchy with dont_touch cells at the tile
       pins and no buffering between tile pin and clamp.
     - The layout check script's clamp test (each clamp gate within reach of
       its tile's pins, no cell between pin and clamp).
   * - R9
     - The wakeup logic alone needs about 421 ps with setup, uncertainty and
       derate, against 420 ps before the wire. SLVT comparators would put
       about 47% of cells on SLVT.
     - minor
     - The tile's wakeup input budget is 662 ps. Comparators stay LVT, SLVT
       only on shared buffers and merge stages.
     - Tile sign-off: the wakeup path binds with +34.4 ps at SS. SLVT share
       2.0% in the tile (measurement record).
   * - R10
     - The budgets left out the 35 ps uncertainty.
     - minor
     - Budgets are stated net of uncertainty, and the tile's budgets derive
       from the net figures.
     - The constraints document and the port budgets of the SDC. Flat timing
       across both levels on the signed-off layouts, at SS and FF
       (runs/metrics.rst).
   * - R11
     - 72 um is 266.7 rows, and a 12 um band is 44.4 rows.
     - minor
     - The tile is 1,334 sites by whole rows, the bands 44 rows (11.88 um).
     - The layout check script (outlines, bands of 44 rows, channels of
       9.99 um).
   * - R12
     - A cell ceiling of twice the estimate lets a tile of 69,000 cells pass.
     - minor
     - None in the limits. Size is held by ENTRIES, set after the first
       synthesis, by the 52% starting utilization, and by an outline goal at
       RTL freeze.
     - First synthesis cell count (runs/, first synthesis record).
   * - R13
     - A tile of 267 rows (an odd count) placed MX above the middle band lays
       the vector tile's VDD_VEC edge rail on the band's VDD rail at row
       boundary 355. The n-wells of the two rows merge, so VDD feeds the
       switched row when its regulator is off.
     - serious
     - The tile is 268 rows, so both of its edges are VSS rails. Every
       boundary between a band and a tile row is then even and on VSS.
     - The layout check script (tile rows, band rows, every tile edge on an
       even row boundary).
   * - R14
     - A new group can be allocated at most every second cycle, because the
       open group takes the next cycle with dispatch. With ``cred_hold``
       raised below two free groups, at most 15 of the 16 groups are ever
       live under legal traffic.
     - minor
     - Release 1.0 kept the reserve of two, which is safe, since sustained
       issue needs about three live groups. Release 1.1 raises ``cred_hold``
       only when no group is free (ECO 1, reviewed below), so all 16 groups
       can be live.
     - Testbench run ``groups`` on the patched RTL (peak of 16 live groups,
       ``FIGURE live_groups``, and its directed cases at the last free
       group), the reset case in run ``rst``, and the same bench failing on
       the RTL of release 1.0. ECO 1 sign-off (runs/, ECO 1 record).

Review of the changes after the first sign-off
----------------------------------------------

Four changes after the first sign-off were reviewed in the same way, on the
requirements, the plan and the specification: the vector row's bump
assignment, ``pwr_vec_iso`` left live in mode func, a wrapper for the
scan-mode bypasses, and a ``cred_hold`` reserve of one free group. The first
three are in the plan and the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R15
     - With VDD_VEC bumps at 34, 138, 238 and 286 um and VSS at 86 and
       186 um, no VSS bump lies east of 186 um in the vector row. Tile 7's
       ground current then crosses about 98 um of M8, which estimates VSS at
       tile 7 near 2.0 to 2.1% against the top's 1.9%.
     - serious
     - VDD_VEC over every vector tile column (36, 136, 186 and 286 um) and
       VSS at 86 and 236 um, so every vector tile centre is within one pitch
       of a VSS bump. The power grid stage stops on an assignment that
       breaks either rule.
     - Top drop at the slow and the typical corner, VDD_VEC and VSS at each
       tile, tiles 4 and 7 named (runs/ir.rst).
   * - R16
     - With ``pwr_vec_iso`` live in func, the clamped issue reports of
       banks 4 to 7 reach about 244 flops of the group counts and credit
       counters. The crossing check sees an unlisted asynchronous path at
       each of them and fails.
     - serious
     - These paths are a qualified crossing. The row is empty when
       ``pwr_vec_iso`` rises, and ``row_off`` keeps the clamps closed when
       it falls. The whole fan-out of ``pwr_vec_iso`` is bounded by one core
       period.
     - The crossing check in func at sign-off. The testbench asserts that
       no issue report leaves banks 4 to 7 in a cycle in which the clamp
       enable changes.
   * - R17
     - The kit's 7.5-track library has AO22 and OA22 but no multiplexer, and
       synthesis gave the reset bypasses a consensus term that the top
       floorplan stage removed by editing the netlist.
     - minor
     - ``wiq_scan_mux`` is an inverter on ``scan_mode`` and an AO22, kept
       through synthesis. The netlist edit is gone.
     - Equivalence and the crossing check's reset items at sign-off, with
       the edit removed.

The ``cred_hold`` reserve of one free group was found without fault. An op
kept in cycle N with no open group needs ``cred_hold`` low in N-1, so a group
was free in N-1, and none was allocated in N-1. The case lets all 16 groups be
live (R14). Because it came after RTL freeze, it went in as ECO 1 of release
1.1: an RTL patch applied to a copy, a scripted ECO stage on the routed top of
release 1.0 and a sign-off configuration of its own, with the reference model
and the ``groups`` run changed with it.

Review of the 900 MHz grade
---------------------------

The plan for the second speed grade (release 1.2, the function of release 1.1
laid out again at a clk period of 1110 ps) was reviewed against the
requirements by one reviewer who worked its budgets at the new period: the
timing across the top and tile boundary, the drop on each rail, the SLVT
share, hold, and every bound written for 1176 ps. The port budgets, the
bounds that follow the period and the off and on sequence held. The plan was
fixed as stated below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The model fixes clk at 1176 ps and the testbench checks that its
       clock equals the vectors', so the grade's workload run toggles at
       850 MHz. Power and drop at 900 MHz then come out about 6% low on the
       dynamic part.
     - serious
     - The vectors of the grade are generated at its own period. The model
       takes the period from ``WIQ_CLK_PERIOD_PS``, 1176 ps when it is
       unset. The testbench, the cases and the gate benches stay as
       released.
     - ``make vectors-1176-check``: the 143 vector files at 1176 ps equal
       those of release 1.1 (``eco/release_1.1_vectors.sha256``). Every
       sign-off run of ``wiq_tile-900`` and ``wiq_top-900``, power and drop
       included, runs the bench at 1.110 ns on vectors made at 1110 ps,
       which ``scripts/with_vectors.sh`` names in its log
       (runs/grade900.rst).
   * - G2
     - The drop was budgeted as a sum only, with more bumps as the fallback.
       The bump map is fixed by the drop-in rule, and the top's VSS scales
       from 1.70% to about 1.80% at 1.059 times the power, against its
       1.9% share, before any leakage or sizing.
     - serious
     - The drop is budgeted per level and per rail at the workload's power.
       The levers lie inside the fixed bump map: the straps on M7 to M9,
       the tile's M6 straps and the SLVT order.
     - The ir items of both grade sign-offs on VDD, VDD_VEC and VSS at SS
       and TT, and ``make drop`` on the grade, which adds the worst tile
       point to the top's drop at each tile and scales the sum by 1.25,
       rail by rail (runs/grade900.rst).
   * - G3
     - The plan took the 35 ps uncertainty off twice, so the tile's
       wakeup shortfall was overstated. With the top's measured share the
       tile has about +21 ps, not 6 ps short.
     - minor
     - The tile's port budgets are set from the shares that the placed
       900 MHz top needs, and SLVT is not planned on the comparators.
     - Constraints, "Tile port budgets of the 900 MHz grade", from
       ``make grade-shares`` on the placed top, and flat timing of the grade
       at SS and FF (``make grade-checks``).
   * - G4
     - A register-to-register path loses the full 66 ps, so select, at 60
       to 90 ps of slack at 850 MHz, lands between -6 and +24 ps and binds
       before wakeup. The plan spent SLVT on the top's wakeup repeaters
       first.
     - minor
     - SLVT goes to the select tree first, then the tile's bus buffers, the
       OR over the twelve buses and the ready merge. Comparators and the
       top's wakeup repeaters stay LVT unless a placed path needs them.
     - ``make grade-classes``: the worst path of each class with its
       threshold mix at placement and on the final layouts,
       ``scripts/metrics/slvt_classes.py``, the SLVT cells of each level by
       function, and ``make grade-shares``, the placed top's wakeup paths
       with their SLVT cells swapped to LVT (runs/grade900.rst).
   * - G5
     - The floorplan section gave the tile 267 rows (72.09 um), while the
       outline frozen at RTL freeze has 268 rows (72.36 um).
     - minor
     - The specification gives the frozen outline.
     - The outline item of ``flow/check_layout.py`` on the grade's final
       tile and top (``make grade-layout-check``).
   * - G6
     - At 1111 ps the half period is 555.5 ps, which the testbench's 1 ps
       resolution rounds, so its clock drifts 1 ps a cycle from the model's
       and the register port's crossing times move with it.
     - serious
     - The grade's period is 1110 ps (900.9 MHz). With 4000 ps the edges of
       the two clocks then come no closer than 5 ps. The model refuses an
       odd period and one whose edges meet those of ``reg_clk``.
     - The testbench's own check that its clk period equals the vectors',
       on every run of the grade, and ``make grade-bench-period``, in which
       the grade's bench refuses the vectors of 1176 ps.

Review of the power recovery
----------------------------

The plan for release 1.3 (the function of release 1.1 with entry-slice
wakeup gating, laid out again at 850 MHz for less power) was reviewed
against the requirements by one reviewer, who worked a write, a grant, a
write and a broadcast in one cycle, a broadcast in the cycle in which a
slice's last waiting source becomes ready, reset, the vector row off and on,
scan, an empty bank and a full bank through it. None of them gates a source
that still needs a tag. The plan was fixed as stated below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A check that a gated slice holds no waiting source cannot kill an
       enable tied on. With slice 4's enable at 1 the workload holds no
       valid entry there, the copy carries tags as in release 1.1, the
       check is never tested and the locked testbench passes. An enable
       from the valid bits alone survives the same way.
     - serious
     - An assertion bound to the tile's RTL checks in every cycle that a
       slice's copy of the tags is zero exactly when none of its entries is
       valid with a source not ready, with the reference taken from the
       valid and ready flops. A proof copy with every enable tied on is
       proved equal to release 1.1's tile RTL.
     - ``tests/gating/wiq_gating_check.sv`` in every RTL run of the bench of
       ``wiq_tile-lp`` and ``wiq_top-lp``, ``make lp-gating-bad`` (the
       enable forced on, from the valid bits alone and forced off each fail
       it), the mutant report of ``wiq_tile-lp``, and ``make lp-proof``.
   * - P2
     - With every tile at 6.66 mW and the top's own logic at 8.57 mW the
       block draws 8 x 6.66 + 8.57 = 61.9 mW, so the tile passes its goal
       and the top fails its own.
     - serious
     - The tile's goal is (61.0 - 8.57) / 8 = 6.55 mW.
     - The ``power_mw`` goals of ``wiq_tile-lp`` and ``wiq_top-lp``, and the
       breakdown of the top's own logic before and after
       (``runs/power.rst``).
   * - P3
     - Gating the vector row's wakeup with ``row_off`` saves nothing that
       the target counts. No trunk serves the vector row alone, and the
       workload runs with both rails on.
     - minor
     - Dropped from this release.
     - None.
   * - P4
     - Only free entries' ready bits can differ, the saving follows waiting
       sources and not occupancy, byte-equality holds for the stimulus
       vectors, and the block's wire length was misstated.
     - minor
     - Text corrected.
     - ``make vectors-1176-check``, and the power record, which names the
       vectors' period and the netlist run that gave the activity.
   * - P5
     - The two rows can gate different shares, so scaling the drop by the
       block's power ratio can understate VDD_VEC. Fewer clock tree levels
       change the insertion delay that the core balanced its clock to.
     - minor
     - Each rail's drop is scaled by that rail's own power ratio to release
       1.1's. The insertion delay is recorded against release 1.1's at every
       corner, and a change goes to the integration notes.
     - ``make drop`` with the reference runs of release 1.1 (scaled drop per
       rail), and the insertion delay table of ``runs/power.rst``.

Review of the power at waiting workloads
----------------------------------------

Release 1.3 took its power from the locked full-issue workload, in which no
entry ever waits, so every slice is gated in every cycle. Release 1.3.1
keeps the layouts, netlists and views of release 1.3 and signs them off
again at two cases written from the specification: ``workload_busy``, which
issues at the full rate while every slice of every tile holds a waiting
entry, and ``workload_mix``, in which each source waits at dispatch with a
stated chance. This section was written from the specification's section
"Power at waiting workloads", whose cases one reviewer worked through against
the requirements. The plan was fixed as stated below, and the last column
names the test or run that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - W1
     - The first fill of ``workload_busy`` let ready ops issue as they
       arrived. A picked entry is free again in the next cycle, so the ready
       ops cycle through entries 0 to 3 and every waiter is written into the
       lowest free entry. All five waiters then sit in slice 0, and slices 1
       to 4 are gated in 4,000 of the 5,000 slice-cycles of each tile's
       figure window (80%, against at most 2%).
     - serious
     - Every bank is first filled to 40 entries with ops that wait on held
       tags. Entries 7, 15, 23, 31 and 39, one in each slice, are kept
       waiting and the rest are released, and full issue then runs through
       the freed entries. The fill takes up to twelve dispatch groups, and
       the waiters keep about six of them live, which leaves about ten
       free.
     - The gated share of each tile and each slice over the figure window
       of ``workload_busy``, held to at most 2% by ``make
       lp131-busy-check``, which must fail on the locked ``workload`` case
       (``make lp131-busy-check-bad``).
   * - W2
     - The run list of each level already held twelve runs, the most the
       bench takes, so ``workload_busy`` could not be added to it. With
       release 1.3's design description, ``bench_issue_rate`` would come
       from the locked ``workload`` run and pass whatever the busy case
       issues.
     - serious
     - Each busy configuration has a design description of its own with
       twelve runs and sets ``[power] workload`` to ``workload_busy``. The
       coverage and mutant bars must be met again on that list.
     - ``wiq_tile-lp-busy`` and ``wiq_top-lp-busy`` with the release bars,
       with ``bench_issue_rate`` at least 8 taken from the busy run.
   * - W3
     - The generator drew one wake range for each traffic phase and one
       waiting chance for each source pattern. A mix stated as "half with
       one waiting source and 15% with both" could not be met. It also
       accepted traffic keys it did not know, so a case naming new keys
       would be generated without its mix and without a message.
     - minor
     - The mix is stated in independent terms: each source waits with
       probability 0.4, and 80% of the waiting sources are woken 1 to 3
       cycles after their producer issues, the rest 8 to 30 cycles after.
       The generator takes these settings and refuses a key it does not
       know.
     - ``make vectors-1176-check``, every locked vector file byte-equal to
       release 1.1's, and ``make vectors-key-check``, in which a copy of the
       workload case with ``noise`` misspelt must stop generation.
   * - W4
     - With the enable of every slice forced off, the bench fails at the
       first lost wakeup in any slice. That shows only that some slice holds
       a waiter.
     - minor
     - The forced-off copy forces off only the highest slice (entries 32 to
       39). The gated share by slice shows the others.
     - ``make lp131-slice-off``, in which ``workload_busy`` must fail in the
       testbench itself.
   * - W5
     - The drop sum of 2.52% that release 1.3 reported as held was a scaled
       sum over each tile. Within it the tile's own part scales to 0.94%
       against its share of 0.5%, and the top's VSS to 2.95% against 1.9%.
       A sum can pass while the share of one level fails.
     - minor
     - The sign-off command judges the share of each level at the busy
       power (tile 0.5%, top 1.9%), and the project's check holds VDD_VEC to
       1.615%. The top stays open as long as the tile's busy run is open. A
       scaled figure is not called held.
     - The drop check (``make drop`` in ``make lp131-checks``) at SS and TT
       on the busy runs, measured per rail, with the per-tile sums and the
       bump-to-cell bound.

Review of the spare cells
-------------------------

Release 1.4 lays out release 1.3 again at both levels with groups of spare
cells for metal-only changes. This section holds the findings on the
specification's section "Spare cells for metal-only changes", taken against
the top's placed logic, stitching, the clock tree, hold in shift, the spare
check on a clean layout and the power goals. The plan was fixed as stated below, and the last column names the
test or run that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - The top's own logic also fills the south row's channels, and sites
       fixed before placement know no register position, so the rule that
       every top register lies within 35 um of a group of its clock would
       fail.
     - serious
     - Sites from placed registers of the same netlist, checked on release
       1.4's placed and final top. In release 1.4 they are taken from the
       top's last global placement, which the spares do not change, and the
       ``reg_clk`` registers are kept in a strip of the middle band so that
       one group reaches them.
     - The spare check's distance item on both DEFs of each level (record
       "Spare cells of release 1.4"). The tile passes at 17.74 um and the
       top at 33.62 um. ``cred_hold_q`` lies in the south band, 33.62 um
       from group ``southe``, not within 10 um of a group (record "Known
       weaknesses").
   * - S2
     - Spare flops made dont_touch cannot be connected, so stitching, the
       tree builder and hold repair stop at them, and a check that every
       spare input is tied fails on their live pins.
     - serious
     - Only the gates, ties and tie nets are dont_touch. The flops are
       placed fixed but stay free for stitching, the tree and hold buffers,
       and the check works pin by pin.
     - The spare check on the placed and final DEFs of both levels and its
       self-test of 24 edited copies each, hold at FF in mode shift in all
       four sign-off runs, and ``make gate`` through every chain.
   * - S3
     - Goals of release 1.3 plus 2% leave too little for the spares' own
       cost and the spread of laying the same netlist out again.
     - serious
     - Goals at release 1.3's figures plus 4%: 2.665 and 29.67 mW on
       ``workload``, 6.127 and 57.35 mW on ``workload_busy``, at SS, with
       the power record split into the spares' own power and the rest.
     - The power goals of the four configurations (2.646, 29.219, 5.944
       and 55.584 mW) and ``make sp-spare-power``.
   * - S4
     - The plan's utilization and chain figures were wrong, and the ASAP7
       scan flop has only QN, so an odd number of spares on a chain would
       turn its inversion over.
     - minor
     - The tile's chains take 8 spare flops each (556, 555, 555, 555), the
       top's ``clk`` spares split 14 and 12 (703, 702), and chain 10 takes
       2 (51).
     - The scan shift simulation through every chain (``make gate``), and
       the chain table in the integration notes.
   * - M1
     - A read is performed, and ``rst_n`` falls so that the internal reset
       starts two cycles later while the synchronized request is still
       high. The reset clears ``req_seen``, the request is performed again
       in the first cycle after the reset, and ``reg_ack`` falls during the
       reset and rises again. A user who raises the next read in that gap
       takes the repeated acknowledge, with the old data, as its own.
     - serious
     - In core reset ``req_seen`` keeps its value while the synchronized
       request is high (releases 1.4.1 and 1.2.1).
     - ``regport_reset`` in the benches of ``wiq_top-rp``,
       ``wiq_top-rp-busy`` and ``wiq_top-rp900``, and ``make
       rp-bench-release`` and ``make rp900-bench-release``, in which the
       unmended RTL fails it.
   * - M2
     - The power intent names ``u_vec_ctrl/clamp_pass``, but synthesis
       flattens ``u_vec_ctrl``, so a tool that reads the intent against
       the hand-off netlist finds no isolation signal.
     - serious
     - The intent of releases 1.4.1 and 1.2.1 names ``clamp_pass``, and
       the mend's layout stage gives that name to the one net that drives
       every clamp enable. Releases 1.0 to 1.4 keep their netlists and have
       an intent of their own that names ``_01601_``, the net's name there.
     - The power intent check on the final top of every release, which
       fails on release 1.4's netlist with the intent of release 1.4.1
       (``make rp-upf-check-unnamed``) and on an intent that names a net
       off the enables (its self-test).
