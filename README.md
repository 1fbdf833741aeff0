# Whirligig-IQ

Whirligig-IQ is the 256-entry, age-grouped instruction scheduler of the
server core, built in ASAP7 for 850 MHz at SS (0.63 V, 100 C). Rename
dispatches up to eight micro-ops per cycle over a credit link, one per bank.
Eight identical hardened tiles (`wiq_tile`, one bank of 40 entries each)
wake their sources from twelve 10-bit result-tag buses and issue one op per
bank per cycle, oldest dispatch group first. The top (`wiq_top`) holds the
dispatch registers, a 16-group allocator with its age matrix, group counts,
credit return with bank limits, and a register port on its own clock. Banks
4 to 7 sit on VDD_VEC, which can be switched off, behind clamps in the
always-on top. A second speed grade, release 1.2, runs the same block at
900.9 MHz (1.110 ns) as a drop-in replacement. Release 1.3 is the same block
at 850 MHz with the tile's wakeup compare gated by slice of entries, laid
out again for less power, as a drop-in replacement for release 1.1.

![The routed top of release 1.3: vector row (tiles 4 to 7) at the north, south row below, the middle and south bands between](runs/wiq_top_lp_small.png)

## Targets and results

Each release column gives the figures of that release's release run, made
with the release bars in a fresh clone of the commit in its heading. The
figures of release 1.1 come from the run of `525f362`, those of release 1.2
from the run of `99413a3`, and those of release 1.3 from the run of
`eafcf0a`. The record "Releases" describes each run and what it
rebuilt. The last column names the record of each row, and the figures of
release 1.3 are recorded in "Power recovery at 850 MHz".

| Target | Specification | 850 MHz, release 1.1 (`525f362`) | 900 MHz grade, release 1.2 (`99413a3`) | 850 MHz, release 1.3 (`eafcf0a`) | Record |
|---|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV; the grade 900.9 MHz (1.110 ns) | setup slack +36.9 ps (tile), +51.1 ps (top); flat across both levels +64.2 ps | +23.3 ps (tile), +9.2 ps (top); flat +13.7 ps | +34.2 ps (tile), +41.1 ps (top); flat +38.4 ps | Release 1.1, Release 1.2 |
| Hold | at SS and FF | +7.1 ps (tile), +16.8 ps (top), flat +5.1 ps, worst at FF | +9.8 ps (tile), +16.7 ps (top), flat +9.8 ps, worst at FF | +11.5 ps (tile), +16.6 ps (top), flat +12.0 ps, worst at FF | same |
| Register port clock | 250 MHz, asynchronous | met in func and vecoff, crossings checked | the same | met in func and vecoff, crossings checked | same |
| Scan shift clock | 100 MHz | met in mode shift at both levels | the same | met in mode shift at both levels | same |
| Uncertainty | setup 35 ps, hold 8 ps | in every mode's constraints | the same | the same | constraints/ |
| Port budgets | wakeup 35%, issue 30%, dispatch and credits 45%, register port 50%, scan 40% | held at both levels | held at both levels, as shares of 1.110 ns | held at both levels | Constraints |
| Modes | func (rails on), vecoff (VDD_VEC off), shift | all three signed off at SS, TT and FF; `pwr_vec_iso` live in func | the same | all three signed off at SS, TT and FF | same |
| Issue rate | 8 per cycle | 8.000 on RTL and netlists | 8.000 | 8.000 | Release 1.2 |
| Live dispatch groups | 16 (ECO 1) | 16 in the `groups` run (15 in release 1.0) | 16 | 16 | Verification |
| SLVT share | at most 32% of cells | tile 1.5%, top 15.7%, block 2.8% | tile 0.2%, top 6.3%, block 0.8% | tile 0.8%, top 3.0%, block 1.0% | Speed grade 900 MHz |
| Tile outline | rectangle, 52% starting utilization | 72.036 x 72.36 um (5,212.5 um2), 51.7% | the same outline, 51.8% | the same outline, 52.8% | Project measurements, Release 1.2 |
| Top outline | rectangle, channels at most 12 um | 322.164 x 169.02 um (54,452 um2); channels 10.044 um, bands 11.88 um | the same | the same | same |
| Pin edges | dispatch and credits north, wakeup and issue south, register port and power west | held by the layout check; pin order unchanged by the ECO | every pin at its release 1.1 position; pin order unchanged | every pin at its release 1.1 position; pin order unchanged | Pin order of wiq_top |
| Layers | tiles M1 to M6, top M7, M8 and M9 power | held by the routing check and the layout check | the same | the same | Release 1.2 |
| IR drop, top | 1.9% of the 2.4% at workload power; VDD_VEC at most 1.6% | SS: VDD 1.60%, VDD_VEC 1.08%, VSS 1.70%; TT: 1.50%, 1.02%, 1.53% | SS: 1.66%, 1.12%, 1.64%; TT: 1.59%, 1.06%, 1.47% | SS: 1.34%, 0.37%, 1.24%; TT: 1.21%, 0.32%, 1.13% | Speed grade 900 MHz, Static IR drop |
| IR drop, tile | 0.5% | 0.366% at SS, 0.368% at TT | 0.383% at SS, 0.386% at TT | 0.324% at SS, 0.329% at TT | same |
| IR drop, total | 3% at 1.25 times the workload's power | 2.58% (worst top point plus worst tile point, SS); worst tile sum 1.81% | 2.54% (VDD, SS); worst tile sum 1.86% | 2.08% (VDD, SS); worst tile sum 0.87%. Scaled per rail to release 1.1's power: worst tile sum 2.52% (VDD_VEC, SS), held; bump-to-cell bound 4.76% (VSS, SS), not held (open) | same |
| Power | for the record | 67.8 mW at SS, 78.9 mW at TT, full-issue workload | 69.8 mW at SS, 81.5 mW at TT, workload at 1.110 ns | 28.5 mW at SS, 31.2 mW at TT, full-issue workload | same |
| Block power at SS, full-issue workload | release 1.3 at most 61.0 mW, tile at most 6.55 mW | 67.8 mW, tile 7.40 mW | 69.8 mW at 1.110 ns | **28.53 mW (58% under release 1.1), tile 2.562 mW** | Release 1.1, Release 1.2, Power recovery at 850 MHz |
| Setup floor of release 1.3 | +20 ps at SS at each level and flat | not a target | not a target | +34.2 ps (tile), +41.1 ps (top), flat +38.4 ps | Power recovery at 850 MHz |
| Four-state off and on | no unknown past the clamps, all banks issue again | PASS on the final netlists of the ECO top and the tile, and seen to fail with the clamps held open | PASS on the grade's final netlists, and seen to fail with the clamps held open | PASS on the final netlists of release 1.3, and seen to fail with the clamps held open | Release 1.2 |
| Scan chains | inside one domain | 4 per tile, 11 at the top, all shift end to end | the same | 4 per tile, 11 at the top, all shift end to end | same |
| Block size | about 195,000 placed instances | 195,354 placed (8 x 22,123 + 18,370), 204,074 with taps | 192,631 placed (8 x 21,787 + 18,335), 201,351 with taps | 194,405 placed (8 x 22,059 + 17,933), 203,125 with taps | same |
| ECO size | cells added, removed, moved (ECO 1's own goals) | 37 added (at most 37), 83 removed (at most 83), 0 moved, 0 resized | not an ECO | not an ECO | ECO 1 |

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and judges every check it makes, and the tools that
`tools/README.rst` names with their versions. Every result is rebuilt from
the committed files.

| Command | What it does |
|---|---|
| `make ci` | the CI checks, ending with a pass and fail count |
| `make release` | release 1.3 (`make release-1.3`): both levels with the gated tile from RTL to GDS at 1.176 ns, both sign-off runs with the release bars, power and drop at TT, the own checks on its layouts, then `make handoff-lp` |
| `make lp-tile`, `make lp-top` | the layouts of release 1.3 in `build/lp`, the gated tile first and then the top on its final views |
| `make lp-signoff` | the sign-off runs of `wiq_tile-lp` and `wiq_top-lp` on vectors made at 1176 ps, and power and drop again at TT |
| `make lp-checks` | the own checks on the layouts of release 1.3 (flat timing, cells, drop sums, also scaled to the power of release 1.1, UPF, gate simulations, the gating assertion, the gated share, layout, pin order, power by class at SS and TT) |
| `make lp-gating-bad` | the gating assertion on the gated tile, where it must pass, and on copies whose slice enable is forced on, taken from the valid bits alone or forced off, each of which it must stop |
| `make lp-proof` | equivalence of the gated RTL with every slice enabled against the tile RTL of release 1.1 (`make lp-proof-bad` must find the copy with slice 4 held off unequal) |
| `make lp-gated-share` | the share of gated slice-cycles in each tile on the full-issue workload, from a simulation of the gated RTL |
| `make lp-levers` | each physical lever of release 1.3 laid out again in `build/lp/levers` from the trial settings in `flow/levers/`, its power taken by the sign-off command's power check and split by class |
| `make power-classes` | the workload power of each level by function class from a sign-off run, held to the sign-off total within 2% (`make power-classes-bad` sees it fail on bad inputs) |
| `make handoff-lp` | the hand-off views of release 1.3, with a manifest and the shift check |
| `make release-1.2` | release 1.2: both levels of the grade from RTL to GDS, both sign-off runs with the release bars, power and drop at TT, the own checks on the grade's layouts, then `make handoff-900` |
| `make grade-top`, `make grade-signoff`, `make grade-checks` | the grade's layouts in `build/g900`, its sign-off runs at SS and TT, and its own checks (flat timing, cells, drop sums, UPF, gate simulations, layout, path classes, tile shares, pin order, the bench's period check) |
| `make grade-classes`, `make grade-shares` | the worst path of each class at placement and on the final layouts, and the tile budgets that the placed top needs and its wakeup paths with LVT alone |
| `make release-1.1` | release 1.1: the tile of 1.0 and the ECO top from RTL to GDS, both sign-off runs with the release bars, power and drop at TT, the own checks on the ECO layout, the check that 1.0 rebuilt to its release DEFs, then `make handoff-eco1` |
| `make release-defs-check` | rebuilds the final layouts of releases 1.0 to 1.2 and compares them with their release DEFs (`eco/release_1.0_defs.sha256`, `eco/release_1.1_defs.sha256`, `eco/release_1.2_defs.sha256`) |
| `make signoff` | every sign-off configuration in `signoff/` |
| `make signoff-eco` | the same without the release bars and the hand-off |
| `make eco` | ECO 1 on the routed top of 1.0, which it builds first where it is missing: patched synthesis, cone, ECO stage, final stage, GDS and views in `build/eco1/top` |
| `make eco1-src`, `make eco1-vectors`, `make eco1-bench` | the patched copy of the sources, its vectors and its testbench |
| `make eco1-bench-release` | the ECO testbench on the RTL of release 1.0, which must fail |
| `make eco1-checks` | the own checks on the ECO layout |
| `make signoff-1.0`, `make release-1.0` | release 1.0: both levels from RTL to GDS, both sign-off runs, power and drop at TT and the own checks, and its release recipe with `make handoff` |
| `make handoff`, `make handoff-eco1`, `make handoff-900` | the hand-off views of 1.0, 1.1 or 1.2, with a manifest |
| `make vectors-1176-check` | the vectors at 1176 ps against the digests of release 1.1 |
| `make vectors`, `make bench` | the testbench vectors from the model, and the testbench at both levels |
| `make function`, `make bench-isobusy` | the testbench with mutants and coverage, and the bad off sequence that must fail |
| `make synth`, `make tile-final`, `make top-final` | synthesis and the layout of each level |
| `make final-checks` | flat timing, utilization, SLVT, skew, cell counts, drop sums, UPF check, scan shift and four-state simulations, layout checks on release 1.0 |

`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, with which every full
sign-off run compares its main figures.

The test command is `make ci`, which `.ci/run` calls. After a common setup
it runs the testbench steps and the layout steps in two lanes side by side,
and it ends with a pass and fail count. In a fresh clone of `eafcf0a` on an otherwise idle machine it passed
all 33 steps in 8 minutes 43 seconds.
The record "Releases" (section "CI") lists the steps.

## Documents

| Document | File | Contents |
|---|---|---|
| Whirligig-IQ specification | doc/plan.rst | the specification: units, pipeline, clocks, power domains, floorplan, budgets, RTL freeze, the 900 MHz grade and its threshold plan |
| Whirligig-IQ interface | doc/interface.rst | ports, protocols, registers, resets, the vector row sequences |
| Integration notes | doc/integration.rst | what the core must provide around the block |
| Constraints | doc/constraints.rst | the port budgets of both levels, derived, and the grade's mode files and tile budgets |
| Design review | doc/design_review.rst | the review findings and the test or run that covers each |
| Verification | doc/verification.rst | the testbench, its runs, mutants and coverage, the ECO 1 changes, and which bench runs on which design at which period for the grade |
| Pin order of wiq_top | doc/pin_order.rst | the pin order for rename and the execution clusters |
| UPF | upf/wiq_top.upf | the power intent of PD_TOP and PD_VEC |
| Runs | runs/README.rst | the table of runs and their records |
| Release 1.0 | runs/release.rst | the release run of 1.0 |
| ECO 1: a reserve of one free group for cred_hold | runs/eco1.rst | ECO 1: cone, stage, sign-off and own checks |
| Release 1.1 | runs/release_1.1.rst | the release run of 1.1 |
| Static IR drop | runs/ir.rst | the static drop of both levels at SS and TT |
| Project measurements | runs/metrics.rst | flat timing, utilization, SLVT share, skew and insertion delay |
| Speed grade 900 MHz | runs/grade900.rst | the 900 MHz grade: stages, paths, fixes, SLVT and the comparison with release 1.1 |
| Release 1.2 | runs/release_1.2.rst | the release run of 1.2 |
| Power recovery at 850 MHz | runs/power.rst | release 1.3: the power of each level by function class, before and after each lever |
| Releases | runs/releases.rst | every release with its commit and release run, the hand-off targets and files, and CI |

## Closed and open

Closed in release 1.0: review findings R1 to R17, both levels signed off with
the release bars from one clean clone, the two results (static drop on both
rails at both corners, four-state off and on of the final netlists), the UPF
check, and the hand-off views. Closed in release 1.1: review R14, since all
16 groups can be live, as ECO 1 with its own sign-off configuration, its
own goals and the own checks on the ECO layout, and release 1.0 rebuilt to
its release DEFs. Closed in release 1.2: the 900 MHz grade signed off at
1.110 ns at both levels as a drop-in block, review findings G1 to G6 with
their tests and runs (Design review), the hand-off's script that
times mode shift in plain OpenSTA, and releases 1.0 and 1.1 rebuilt to their
release DEFs.
Closed in release 1.3: the power recovery at 850 MHz. Both levels with
the gated tile gave SIGNOFF PASS with the release bars in a fresh clone of
`eafcf0a`, with the goals `power_mw` (tile 2.562 mW against at most 6.55,
block 28.53 mW against at most 61.0), `setup_slack_ns` at least +20 ps
(tile +34.2 ps, top +41.1 ps, flat +38.4 ps) and `bench_live_groups` 16.
Every own check on its layouts passed there: flat timing at SS and FF,
cells, SLVT, skew and insertion, the UPF check, scan shift, four-state
reset, off and on and its failing copy, the layout check, pin order, the
drop sums at SS and TT and their scaling to release 1.1's power, the
gating assertion with its three broken enables, the proof copy and the
netlist equivalences, the gated share and the power breakdown. Review
findings P1 to P5 have their tests and runs (Design review), the breakdown
of each lever is in "Power recovery at 850 MHz", the hand-off of release
1.3 was collected and checked, and releases 1.0, 1.1 and 1.2 rebuilt to
their release DEFs in a fresh clone of the same commit.

These weaknesses are known and stay open.

- One mutant of the ECO top's draw survives, the inverted clock of a payload
  clock gate in tile 4, which no port shows. In release 1.0 three did
  (doc/verification.rst). The top of release 1.3 has the same RTL, and its
  mutant run kills 93.3% of the drawn mutants.
- The ECO's directed cases are not seen to fail one by one on the RTL of
  release 1.0, because every run there stops at its first cycle with one
  group free, which comes before them. The testbench counts live groups
  only at snapshot reads, so a peak between two reads is not seen.
- The ECO stage repairs the new cells alone, with every cell of release 1.0
  held. In ECO 1 the repair took its changes back, as they timed worse, so
  that step has not been seen to change a cell.
- The new cells of ECO 1 found no room beside `cred_hold_q` and lie up to
  40 um away in the south band. The path into it keeps +73 ps at SS, against
  +145 ps in release 1.0.
- The chain from tile 4 to tile 7 passes the clamps, so in func its tile
  inputs are listed as an `other` crossing, which the sign-off command takes
  on its reason alone (`scan_en` is low in func).
- The testbench checks that no issue report meets a moving clamp, but not
  that the row is empty when `pwr_vec_iso` rises, nor its minimum high and
  low times.
- Outside scan mode, bits 0 and 2 of `scan_out` are unknown after reset in
  four-state simulation, before, during and after the row is off, because
  chains 0 and 2 end on data flops without reset. The interface leaves
  `scan_out` undefined outside scan mode, and the off and on check excuses
  only these always-on bits.
- The UPF is read by no tool of the flow. `make upf-check` holds it to the
  final netlist and layout, and inputs into PD_VEC are not checked.
- DRC runs on a sample of windows, as the sign-off command does for a die
  of this size.
- Flat hold at FF is +5.1 ps in release 1.1 (+5.2 ps in 1.0), against
  +7.1 ps for the tile alone.
- Read in plain OpenSTA with the kit's Liberty, the hand-off SDC of mode
  shift leaves 108 endpoints of the top unconstrained (outputs of the vector
  tiles), because the kit's clock gate model passes no edge with its test
  enable held high. The sign-off command times them with a corrected model.
  The hand-off of release 1.2 carries the script that makes the same edit,
  and with it the run leaves none. The hand-offs of 1.0 and 1.1 are as they
  were released, without the script.
- The grade's top keeps +9.2 ps of setup at sign-off, on the bound of one
  period from `pwr_vec_iso` through the clamps to `iss_payload_idx[60]`.
  The SLVT recovery on the routed top took it there from +28.1 ps, since it
  gives back every slack over 15 ps of the flow's own timing.
- The grade's top wakeup trunk is 51% SLVT (1,142 of the top's 1,150 SLVT
  cells). With those cells LVT the placed top misses the wakeup budget by
  36 ps, and as placed it misses by 2.5 ps, which the clock tree stage and
  routing recover (+2.2 ps on the final top at the flow's budget, +15.7 ps
  at sign-off, +29.2 ps flat).
- The grade's tile budgets come from the placed top, timed with ideal
  clocks and the tiles clocked ahead by their insertion delay, not from the
  routed top. Only the wakeup share was also read on the final top
  (195.5 ps against 223.5 ps budgeted).
- The gate benches are locked and drive clk at 1.176 ns on the grade's
  netlists too. They run without cell delays, so the period does not change
  what they check.
- The grade has 192,631 placed instances, 1.4% under release 1.1, mostly
  because each tile has 336 fewer placed cells (21,787 against 22,123).

Open in release 1.3:

- The full-issue workload never holds a waiting source, so it gates every
  slice in every cycle (56,800 of 56,800 slice-cycles), and the power of
  release 1.3 is that of such a workload. One with a waiting source in
  every slice gates nothing and draws about release 1.1's power. No run
  measures it, as the locked bench has no such case.
- The drop scaled to release 1.1's power per rail is an estimate. Its
  per-tile sums are held to 3% at 1.25 times and pass (worst 2.52%), but the
  bound from the worst top point anywhere plus the worst tile point, scaled
  the same way, is 4.66% on VDD and 4.76% on VSS at SS, over 3%, and is
  printed, not held. That point is an input buffer of the top's own logic,
  whose power did not change, so the rail's ratio overstates it; release
  1.1's own bound at its power was 2.58%.
- The mutant runs of `wiq_tile-lp` simulate a flat copy of the tile, to
  which the gating assertion does not bind, so a mutant that only stops the
  gating is not seen there. `make lp-gating-bad` covers the three broken
  enables of the review instead.
- The top's downsizing in the ECO stage was taken back by the repair, so
  its recovery is the SLVT swap alone, and its trunk buffers were not sized
  apart from the flow's timing repair.
