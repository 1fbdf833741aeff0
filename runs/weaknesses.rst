Known weaknesses
================

These weaknesses of Whirligig-IQ are known and stay open. Each is listed
under the release that brought it. A weakness of an earlier release still
holds for the later ones unless its entry says otherwise.

Releases 1.0 and 1.1
--------------------

* One mutant of the ECO top's draw survives, the inverted clock of a
  payload clock gate in tile 4, which no port shows. In release 1.0 three
  did (Verification, section "Mutants and coverage"). The top of releases
  1.3 to 1.4 holds the gated tile, and its mutant runs leave a second
  survivor, in the gating: ``src0_ready_q`` of entry 30 of ``u_tile5`` stuck
  at 1 in ``waiting``. The case ``slice_wake`` kills it in the runs of
  release 1.4.1, and ``make lp-survivor-bad`` shows it on copies.
* In core reset the register port of releases 1.0 to 1.4 (1.2 among them)
  clears ``req_seen``, so a request performed shortly before the internal
  reset is performed again after it, and its acknowledge falls and rises
  while ``reg_req`` is high. Releases 1.4.1 and 1.2.1 mend it.
* The power intent of releases 1.0 to 1.4 (``upf/wiq_top_1.0_to_1.4.upf``)
  names the isolation signal ``_01601_``, a name that synthesis made. It
  holds only for the netlists of those releases, which the DEF digests keep
  as they are.
* The ECO's directed cases are not seen to fail one by one on the RTL of
  release 1.0, because every run there stops at its first cycle with one
  group free, which comes before them. The testbench counts live groups only
  at snapshot reads, so a peak between two reads is not seen.
* The ECO stage repairs the new cells alone, with every cell of release 1.0
  held. In ECO 1 the repair took its changes back, as they timed worse, so
  that step has not been seen to change a cell.
* The new cells of ECO 1 found no room beside ``cred_hold_q`` and lie up to
  40 um away in the south band. The path into it keeps +73 ps at SS, against
  +145 ps in release 1.0.
* The chain from tile 4 to tile 7 passes the clamps, so in func its tile
  inputs are listed as an ``other`` crossing, which the sign-off command
  takes on its reason alone (``scan_en`` is low in func).
* The testbench checks that no issue report meets a moving clamp, but not
  that the row is empty when ``pwr_vec_iso`` rises, nor its minimum high and
  low times.
* Outside scan mode, bits 0 and 2 of ``scan_out`` are unknown after reset in
  four-state simulation, before, during and after the row is off, because
  chains 0 and 2 end on data flops without reset. The interface leaves
  ``scan_out`` undefined outside scan mode, and the off and on check excuses
  only these always-on bits.
* The UPF is read by no tool of the flow. ``make upf-check`` holds it to the
  final netlist and layout, and inputs into PD_VEC are not checked.
* DRC runs on a sample of windows, as the sign-off command does for a die of
  this size.
* Flat hold at FF is +5.1 ps in release 1.1 (+5.2 ps in 1.0), against
  +7.1 ps for the tile alone.
* Read in plain OpenSTA with the kit's Liberty, the hand-off SDC of mode
  shift leaves 108 endpoints of the top unconstrained (outputs of the vector
  tiles), because the kit's clock gate model passes no edge with its test
  enable held high. The sign-off command times them with a corrected model.
  The hand-off of release 1.2 carries the script that makes the same edit,
  and with it the run leaves none. The hand-offs of 1.0 and 1.1 are as they
  were released, without the script.

Release 1.2, the 900 MHz grade
------------------------------

* The grade's top keeps +9.2 ps of setup at sign-off, on the bound of one
  period from ``pwr_vec_iso`` through the clamps to ``iss_payload_idx[60]``.
  The SLVT recovery on the routed top took it there from +28.1 ps, since it
  gives back every slack over 15 ps of the flow's own timing.
* The grade's top wakeup trunk is 51% SLVT (1,142 of the top's 1,150 SLVT
  cells). With those cells LVT the placed top misses the wakeup budget by
  36 ps, and as placed it misses by 2.5 ps, which the clock tree stage and
  routing recover (+2.2 ps on the final top at the flow's budget, +15.7 ps
  at sign-off, +29.2 ps flat).
* The grade's tile budgets come from the placed top, timed with ideal clocks
  and the tiles clocked ahead by their insertion delay, not from the routed
  top. Only the wakeup share was also read on the final top (195.5 ps
  against 223.5 ps budgeted).
* The gate benches are locked and drive clk at 1.176 ns on the grade's
  netlists too. They run without cell delays, so the period does not change
  what they check.
* The grade has 192,631 placed instances, 1.4% under release 1.1, mostly
  because each tile has 336 fewer placed cells (21,787 against 22,123).

Release 1.3
-----------

The first two entries are what release 1.3 left open at its release run.
Release 1.3.1 takes them up with the cases ``workload_busy`` and
``workload_mix`` on the same layouts (Design review, findings W1 to W5).

* The full-issue workload never holds a waiting source, so it gates every
  slice in every cycle (56,800 of 56,800 slice-cycles), and the power of
  release 1.3 is that of such a workload. One with a waiting source in every
  slice gates nothing and draws about release 1.1's power. No run of release
  1.3 measures it, as the locked bench has no such case.
* The drop scaled to release 1.1's power per rail is an estimate. Its
  per-tile sums are checked against 3% at 1.25 times and pass (worst 2.52%),
  but the bound from the worst top point anywhere plus the worst tile point,
  scaled the same way, is 4.66% on VDD and 4.76% on VSS at SS, over 3%, and
  is printed, not held. That point is an input buffer of the top's own
  logic, whose power did not change, so the rail's ratio overstates it.
  Release 1.1's own bound at its power was 2.58%.
* The mutant runs of ``wiq_tile-lp`` simulate a flat copy of the tile, to
  which the gating assertion does not bind, so a mutant that only stops the
  gating is not seen there. ``make lp-gating-bad`` tests the three broken
  enables of the review instead.
* The top's downsizing in the ECO stage was taken back by the repair, so its
  recovery is the SLVT swap alone, and its trunk buffers were not sized
  apart from the flow's timing repair.


Release 1.3.1
-------------

Release 1.3.1 measures the power of ``workload_busy`` and ``workload_mix``
and the drop at the busy power on release 1.3's layouts, so the first two
entries of release 1.3 are closed (record "Power recovery at 850 MHz",
section "Waiting workloads"). These stay open.

* ``workload_busy`` reaches the tag-bus toggles of the workload (62.58 bits
  a cycle against 62.10) with fewer repeated valid tags on its idle buses
  than the workload carries. More of its bus bits are invalid random values,
  so it is at least as active in toggles, not in valid tags a cycle.
* With slice 4 held off, the bench stops ``workload_busy`` at cycle 75, in
  the fill, at an op of entries 32 to 38 whose held tag was broadcast and
  never reached it. The run does not get to the waiter of entry 39 after the
  figure window, so that waiter's lost wakeup is not seen on its own.
* The mix of ``workload_mix`` is an assumption of the specification, not a
  measured trace. Its issue rate (5.811) and gated share (50.7%) are
  recorded, not held.
* The power of every workload comes from a run without cell delays, so
  glitch power is left out, as in release 1.3.
* The mutant runs of ``wiq_tile-lp-busy`` simulate the same flat copy of the
  tile as those of ``wiq_tile-lp``, so the gating assertion does not bind
  there either. Both busy configurations met the mutant and coverage bars on
  their run lists (tile 100% and top 93.3% of the drawn mutants killed).

Release 1.4
-----------

* The plan puts ``cred_hold_q`` in the channel between tiles 1 and 2, with
  that channel's group within 10 um of it. In release 1.4's placement it
  sits in the south band under tile 1 at (146.8, 8.1) um, as in release
  1.3's, and its nearest group, ``southe``, lies 33.62 um from it. Only
  group ``southw`` could come within 10 um of it there, and the site search
  then leaves the south band's registers near x = 105 um at 37.69 um at
  best, beyond the 35 um that the spare check holds. A metal-only change at
  ``cred_hold_q`` therefore takes its cells from a group up to 34 um away.
* The top's ``reg_clk`` registers stay in a strip of the middle band over
  tile 0, 50 um by 8 rows, which the placer keeps free of other cells, so
  that one ``reg_clk`` group reaches them all (30.05 um at most). Without
  it five of them lay 35.99 to 37.50 um away in the release run of
  ``730b029``. The channel groups sit where their registers are (``ch01``
  at y = 28.6 um, ``ch12`` at 36.5 um, ``ch23`` at the channel's top row),
  not at mid-height.
* The top's sites were searched on release 1.4's own global placement, not
  taken from release 1.3's placed top, because placing the spares before
  stitching moved the registers by up to 78 um. A new global placement of
  the top needs a new search (``scripts/spare_sites.py``).
* The spares' share of each clock tree is an estimate that shares each
  tree buffer's power among the clock pins below it. Split pro rata over all
  sinks it is about a quarter of that in the tile. The split
  (``make sp-spare-power``) reads release 1.3's sign-off runs beside release
  1.4's, so it is not part of the release run. It ran after the release
  run of ``8fd5be1``, in its build folder, beside release 1.3's sign-off
  runs made there without the release bars.
* The first release 1.4 tile showed that power recovery can downsize a
  cell of the ``scan_en`` tree, since recovery runs with ``scan_en`` held by
  case analysis. Release 1.4 keeps recovery off that tree. The flows of
  releases 1.3 and earlier are unchanged, as their layouts must rebuild to
  their digests, and their sign-off runs found no slew fault there.

Releases 1.4.1 and 1.2.1
------------------------

* ``wiq_top-rp`` and ``wiq_top-rp-busy`` split the locked runs between them
  to make room for ``slice_wake`` and ``regport_reset``, so each leaves one
  drawn mutant that only the other list catches: the core reset pin stuck in
  the logic of ``rst_pin`` (caught by ``scan``) and a constant bit of the
  group compare in ``u_tile7.u_select`` (caught by ``wakeup``).
* ``wiq_top-rp900`` leaves random seed 2 out of its list. It runs on the
  mended RTL as ``make rp900-random2``, but not on the netlists, where the
  sign-off command's gate-level runs take only the list.
* ``slice_wake`` holds the waiting source in entry 30 of banks 1 and 5
  only. A gated slice compares its tags with zero, so a source waiting on
  tag 0 would wake there with the mutant in place. The case's tags are
  not 0, but the generator does not refuse a seed that draws 0.
* ``regport_reset`` does not meet a core reset with a port reset or a
  stopped ``reg_clk``. On the unmended RTL it fails in 15 stretches, seen
  with the error limit raised. ``scripts/rp_bench_release.sh`` has not been
  seen to fail on a mended copy, which its own guard refuses to take.
* The change stage names the clamp enable by tracing every clamp cell's
  enable back through buffers to one net. A later layout whose repair copies
  the driving gate gives several such nets, and the stage then stops
  without a name.
* Release 1.4.1 keeps the old next state of ``req_seen_q`` (an AND2 of
  release 1.4) as one input of the spare AO22 rather than removing it, so
  its path is one AND-OR longer than a new synthesis would make it. The
  worst setup path into the register keeps +577.2 ps at SS (+550.8 ps in
  release 1.2.1), and its hold +43.9 ps at FF (+32.8 ps).
* Release 1.2.1 takes the fill out of the whole top and places it again
  around the two new cells. The sign-off command's placement item holds
  every other cell in place, and the fill is not compared.
