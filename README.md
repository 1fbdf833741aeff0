# Whirligig-IQ

Whirligig-IQ is the 256-entry, age-grouped instruction scheduler of the
server core, built in ASAP7 for 850 MHz at SS (0.63 V, 100 C). Rename
dispatches up to eight micro-ops per cycle over a credit link, one per bank.
Eight identical hardened tiles (`wiq_tile`, one bank of 40 entries each) wake
their sources from twelve 10-bit result-tag buses and issue one op per bank
per cycle, oldest dispatch group first. The top (`wiq_top`) holds the
dispatch registers, a 16-group allocator with its age matrix, group counts,
credit return with bank limits, and a register port on its own clock. Banks
4 to 7 sit on VDD_VEC, which can be switched off, behind clamps in the
always-on top. A second speed grade, release 1.2, runs the same block at
900.9 MHz (1.110 ns) as a drop-in replacement.

![The routed top of release 1.1: vector row (tiles 4 to 7) at the north, south row below, the middle and south bands between](runs/wiq_top_eco1_small.png)

## Release 1.2

Release 1.2 is commit `99413a3`, the 900 MHz speed grade. It has the
function of release 1.1, laid out again at both levels from synthesis to
sign-off at a clk period of 1.110 ns (900.9 MHz) at SS, and it drops into
the core floorplan of the 850 MHz block: the same ports, pin positions and
pin order, tile outline and top outline, tile placements, bump map, scan
chains and UPF. reg_clk and the shift clock are unchanged. The grade's mode
files and layout settings carry the suffix `_900` and are chosen by
`WIQ_GRADE=900`, so the 850 MHz flow and its results stay as they were. Its
sign-off configurations are `signoff/wiq_tile_900.toml` (`wiq_tile-900`) and
`signoff/wiq_top_900.toml` (`wiq_top-900`), which include the locked limits
of their level and add the goals `period_clk_ns` at most 1.110 and
`bench_live_groups` at least 16. The testbench is that of release 1.1, run
on vectors made at 1110 ps.

`make release` in a fresh clone of `99413a3` with an empty build folder
synthesized both levels of the grade, built them from floorplan to GDS and
views, ran the sign-off command with the release bars (`signoff run
--release`) on `wiq_tile-900` and `wiq_top-900` with vectors made at 1110
ps, ran power and drop again at the typical corner, ran every own check on
the grade's layouts and collected the hand-off. Both levels gave **SIGNOFF
PASS**, every own check passed, and the final DEFs equal those recorded in
`eco/release_1.2_defs.sha256` (`runs/release_1.2.rst`, `runs/grade900.rst`).
`make release-defs-check` in a fresh clone of the same commit rebuilt the
final DEFs of releases 1.0 and 1.1 byte for byte, and `make -j2 signoff`
in a fresh clone of `2ea2e9f` passed every configuration in `signoff/` and
the own checks of all three releases. Nothing is pending:
neither `signoff/pending` nor `tb/pending` exists. Every 900 MHz figure
below comes from that run.

## Release 1.1

Release 1.1 is commit `525f362`. It differs from release 1.0 in one rule:
`cred_hold` rises only when no dispatch group is free, where release 1.0
raised it while fewer than two were free, so all 16 groups can now be live
(review R14). The change came after RTL freeze, so it is ECO 1, a functional
ECO on the routed top of release 1.0. The RTL, testbench and model of 1.0
stay as they are, and `eco/` holds the patches that make applies to a copy.
A scripted stage (`flow/eco/eco1.tcl`) added the 37 cells of the patched
cone to the routed top, removed the 83 that fed only the old rule, moved no
other cell and routed the changed nets again. The tile is the tile of
release 1.0, and the pins and their order are unchanged.

`make release` in a fresh clone of `525f362`, with an empty build folder,
rebuilt both levels of release 1.0 from the RTL, built ECO 1 on the top,
ran the sign-off command with the release bars (`signoff run --release`) at
the tile and at the ECO top (`signoff/wiq_top_eco1.toml`), ran power and drop
again at the typical corner, ran every check of the project's own on the
ECO layout, and collected the hand-off views of release 1.1. Both gave
**SIGNOFF PASS** and every own check passed. The final DEFs of release 1.0
rebuilt byte for byte equal to those of its release run (`runs/release_1.1.rst`,
`runs/signoff_wiq_top_eco1.txt`, `runs/eco1.rst`). `signoff/pending` holds no
row. Every figure below comes from that run.

## Targets and results

The 850 MHz figures come from the release run of 1.1 and the 900 MHz figures
from the release run of 1.2.

| Target | Specification | 850 MHz, release 1.1 (`525f362`) | 900 MHz grade, release 1.2 (`99413a3`) | Record |
|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV; the grade 900.9 MHz (1.110 ns) | setup slack +36.9 ps (tile), +51.1 ps (top); flat across both levels +64.2 ps | +23.3 ps (tile), +9.2 ps (top); flat +13.7 ps | runs/release_1.1.rst, runs/release_1.2.rst |
| Hold | at SS and FF | +7.1 ps (tile), +16.8 ps (top), flat +5.1 ps, worst at FF | +9.8 ps (tile), +16.7 ps (top), flat +9.8 ps, worst at FF | same |
| Register port clock | 250 MHz, asynchronous | met in func and vecoff, crossings checked | the same | same |
| Scan shift clock | 100 MHz | met in mode shift at both levels | the same | same |
| Uncertainty | setup 35 ps, hold 8 ps | in every mode's constraints | the same | constraints/ |
| Port budgets | wakeup 35%, issue 30%, dispatch and credits 45%, register port 50%, scan 40% | held at both levels | held at both levels, as shares of 1.110 ns | doc/constraints.rst |
| Modes | func (rails on), vecoff (VDD_VEC off), shift | all three signed off at SS, TT and FF; `pwr_vec_iso` live in func | the same | same |
| Issue rate | 8 per cycle | 8.000 on RTL and netlists | 8.000 | runs/release_1.2.rst |
| Live dispatch groups | 16 (ECO 1) | 16 in the `groups` run (15 in release 1.0) | 16 | doc/verification.rst |
| SLVT share | at most 32% of cells | tile 1.5%, top 15.7%, block 2.8% | tile 0.2%, top 6.3%, block 0.8% | runs/grade900.rst |
| Tile outline | rectangle, 52% starting utilization | 72.036 x 72.36 um (5,212.5 um2), 51.7% | the same outline, 51.8% | runs/metrics.rst, runs/release_1.2.rst |
| Top outline | rectangle, channels at most 12 um | 322.164 x 169.02 um (54,452 um2); channels 10.044 um, bands 11.88 um | the same | same |
| Pin edges | dispatch and credits north, wakeup and issue south, register port and power west | held by the layout check; pin order unchanged by the ECO | every pin at its release 1.1 position; pin order unchanged | doc/pin_order.rst |
| Layers | tiles M1 to M6, top M7, M8 and M9 power | held by the routing check and the layout check | the same | runs/release_1.2.rst |
| IR drop, top | 1.9% of the 2.4% at workload power; VDD_VEC at most 1.6% | SS: VDD 1.60%, VDD_VEC 1.08%, VSS 1.70%; TT: 1.50%, 1.02%, 1.53% | SS: 1.66%, 1.12%, 1.64%; TT: 1.59%, 1.06%, 1.47% | runs/grade900.rst, runs/ir.rst |
| IR drop, tile | 0.5% | 0.366% at SS, 0.368% at TT | 0.383% at SS, 0.386% at TT | same |
| IR drop, total | 3% at 1.25 times the workload's power | 2.58% (worst top point plus worst tile point, SS); worst tile sum 1.81% | 2.54% (VDD, SS); worst tile sum 1.86% | same |
| Power | for the record | 67.8 mW at SS, 78.9 mW at TT, full-issue workload | 69.8 mW at SS, 81.5 mW at TT, workload at 1.110 ns | same |
| Four-state off and on | no unknown past the clamps, all banks issue again | PASS on the final netlists of the ECO top and the tile, and seen to fail with the clamps held open | PASS on the grade's final netlists, and seen to fail with the clamps held open | runs/release_1.2.rst |
| Scan chains | inside one domain | 4 per tile, 11 at the top, all shift end to end | the same | same |
| Block size | about 195,000 placed instances | 195,354 placed (8 x 22,123 + 18,370), 204,074 with taps | 192,631 placed (8 x 21,787 + 18,335), 201,351 with taps | same |
| ECO size | cells added, removed, moved (ECO 1's own goals) | 37 added (at most 37), 83 removed (at most 83), 0 moved, 0 resized | not an ECO | runs/eco1.rst |

## Release 1.0

Release 1.0 is commit `4dd1439` (`runs/release.rst`). Its top is the start
of ECO 1. `make signoff` still rebuilds it, and `make release-1.0` runs its
release recipe. The release run of 1.1 rebuilt its final layouts to the
release run's DEFs byte for byte, as `eco/release_1.0_defs.sha256` records,
and `make release-1.0` in a fresh clone of `757dcb9` signed off both levels
of 1.0 again with the release bars and the same DEFs (`runs/eco1.rst`).

## Hand-off

`make handoff-900` collects the hand-off of release 1.2 into
`build/handoff_900/` from the grade's layouts in `build/g900` and their
sign-off runs, with the same files, checks and manifest as below, and every
row of the manifest names release 1.2. Its SDC files are those of the
grade's mode files at 1.110 ns. The hand-off also holds
`handoff_liberty.py`, which writes a run-time copy of the kit's sequential
Liberty with the clock gate edit that the project's constraint check makes,
and `handoff_shift_check.tcl`, a plain OpenSTA run of mode shift.
doc/integration.rst ("Timing the shift mode") gives the step. Read with the
kit's Liberty as it is, the shift SDC of the top leaves 108 endpoints
unconstrained, and read with the edited copy it leaves none. `make
handoff-900` runs both and fails unless the first leaves some endpoint
untimed and the second none.

`make handoff-eco1` collects the hand-off of release 1.1 into
`build/handoff_eco1/`, with `MANIFEST.csv` and `MANIFEST.txt`: the ECO top
from `build/eco1/top` and its sign-off, and the tile's files exactly as
release 1.0 hands them off. Each row of the manifest gives the release of
its file (1.1 for the top's files, 1.0 for the tile's, and both for the UPF
and pin order, which are the same in the two releases). `make handoff` does
the same for release 1.0 into `build/handoff/`. Neither rebuilds a layout.
Each stops with a FAIL line if a sign-off is not PASS or comes from another
configuration, if a file is missing or empty, or if any input that sign-off
recorded has changed since (the final layouts, GDS, the tile's abstract and
views, the RTL and its patched copy, the testbench and the constraints). The
constraints, UPF and pin order are taken from the commit, HEAD by default,
or `HANDOFF_COMMIT`, and the committed pin order must equal the one that the
final top layout gives, which for 1.1 shows that the ECO moved no pin.
`python3 scripts/handoff.py verify --folder DIR` checks a copy against its
manifest. `make release-1.1` ends with `make handoff-eco1`, and `make
release` with `make handoff-900`.

| File | Use |
|---|---|
| `wiq_top/wiq_top.gds`, `wiq_tile/wiq_tile.gds` | final layouts; the top's GDS contains the tiles |
| `wiq_top/wiq_top.lef` | the block's abstract for the core floorplan |
| `wiq_tile/wiq_tile.lef` | the tile's abstract with its M3 pins open, as the top is routed against it |
| `<design>_ss.lib`, `_tt.lib`, `_ff.lib` | timing models at SS, TT and FF |
| `<design>.v` | the netlist of the final layout, as sign-off read it |
| `<design>_ss.spef`, `_tt.spef`, `_ff.spef` | parasitics, one extraction under each corner's name (the kit has one set of rules) |
| `wiq_tile_func.sdc`, `wiq_tile_shift.sdc`, `wiq_top_func.sdc`, `wiq_top_vecoff.sdc`, `wiq_top_shift.sdc` | constraints of each mode in ps and fF, port budgets resolved to their reference registers |
| `wiq_top.upf` | power intent of PD_TOP and PD_VEC |
| `pin_order.rst` | the pins of each die edge in order, for rename and the execution clusters |
| `handoff_liberty.py`, `handoff_shift_check.tcl` | release 1.2: the clock gate edit for timing mode shift in plain OpenSTA, and that run |
| `MANIFEST.csv`, `MANIFEST.txt` | path, size, SHA-256, commit, source and use of each file |

doc/integration.rst gives what the core must provide around the block: the
bump map, the power sequence, clock insertion, resets, scan and pin order.

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and judges every check it makes, and the tools that
`tools/README.rst` names with their versions. Every result is rebuilt from
the committed files.

| Command | What it does |
|---|---|
| `make ci` | the CI checks; it ends with a pass and fail count |
| `make release` | release 1.2 (`make release-1.2`): both levels of the grade from RTL to GDS, both sign-off runs with the release bars, power and drop at TT, the own checks on the grade's layouts, then `make handoff-900` |
| `make grade-top`, `make grade-signoff`, `make grade-checks` | the grade's layouts in `build/g900`, its sign-off runs at SS and TT, and its own checks (flat timing, cells, drop sums, UPF, gate simulations, layout, path classes, tile shares, pin order, the bench's period check) |
| `make grade-classes`, `make grade-shares` | the worst path of each class at placement and on the final layouts; the tile budgets that the placed top needs and its wakeup paths with LVT alone |
| `make release-1.1` | release 1.1: the tile of 1.0 and the ECO top from RTL to GDS, both sign-off runs with the release bars, power and drop at TT, the own checks on the ECO layout, the check that 1.0 rebuilt to its release DEFs, then `make handoff-eco1` |
| `make release-defs-check` | rebuilds the final layouts of releases 1.0 and 1.1 and compares them with their release DEFs (`eco/release_1.0_defs.sha256`, `eco/release_1.1_defs.sha256`) |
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
| `make function`, `make bench-isobusy` | the testbench with mutants and coverage; the bad off sequence that must fail |
| `make synth`, `make tile-final`, `make top-final` | synthesis and the layout of each level |
| `make final-checks` | flat timing, utilization, SLVT, skew, cell counts, drop sums, UPF check, scan shift and four-state simulations, layout checks on release 1.0 |

`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, with which every full
sign-off run compares its main figures.

The test command is `make ci`, which `.ci/run` calls. In a fresh clone of
commit `1e3ffba` with no home folder set, on an otherwise idle machine, it
passed all 28 steps in 16 minutes. After a common setup (tools, lock,
vectors and the patched copy of ECO 1) it runs two lanes side by side. The
testbench lane runs the testbench with mutants and coverage at both levels
of release 1.0, the bad off sequence, the ECO testbench on the patched copy
(lock, design and bench of the ECO configuration) and on the RTL of 1.0,
where it must fail, and the digests of the 1176 ps vectors. The layout lane
runs synthesis, the tile through scan stitching, equivalence of that
netlist with the RTL, the early constraint check of both levels and of the
patched netlist, and the layout check. For the grade it adds synthesis of
both levels, the tile's flow with its early check on the synthesized and
the stitched netlist, equivalence of the stitched tile, the top's early
check on its synthesized netlist against the grade tile's views, and the
layout check. The layout lane sets the time (15 minutes), and the
testbench lane ends after 12. The tools are named in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, pipeline, clocks, power domains, floorplan, budgets, RTL freeze, the 900 MHz grade and its threshold plan |
| doc/interface.rst | ports, protocols, registers, resets, the vector row sequences |
| doc/integration.rst | what the core must provide around the block |
| doc/constraints.rst | the port budgets of both levels, derived, and the grade's mode files and tile budgets |
| doc/design_review.rst | the review findings and the test or run that covers each |
| doc/verification.rst | the testbench, its runs, mutants and coverage, the ECO 1 changes, and which bench runs on which design at which period for the grade |
| doc/pin_order.rst | the pin order for rename and the execution clusters |
| upf/wiq_top.upf | the power intent of PD_TOP and PD_VEC |
| runs/README.rst | the table of runs and their records |
| runs/release.rst | the release run of 1.0 |
| runs/eco1.rst | ECO 1: cone, stage, sign-off and own checks |
| runs/release_1.1.rst | the release run of 1.1 |
| runs/ir.rst | the static drop of both levels at SS and TT |
| runs/grade900.rst | the 900 MHz grade: stages, paths, fixes, SLVT and the comparison with release 1.1 |
| runs/release_1.2.rst | the release run of 1.2 |

## Closed and open

Closed in release 1.0: review findings R1 to R17, both levels signed off with
the release bars from one clean clone, the two results (static drop on both
rails at both corners, four-state off and on of the final netlists), the UPF
check, and the hand-off views. Closed in release 1.1: review R14, since all
16 groups can be live, as ECO 1 with its own sign-off configuration, its
own goals and the own checks on the ECO layout, and release 1.0 rebuilt to
its release DEFs. Closed in release 1.2: the 900 MHz grade signed off at
1.110 ns at both levels as a drop-in block, review findings G1 to G6 with
their tests and runs (doc/design_review.rst), the hand-off's script that
times mode shift in plain OpenSTA, and releases 1.0 and 1.1 rebuilt to their
release DEFs.

These weaknesses are known and stay open.

- One mutant of the ECO top's draw survives, the inverted clock of a payload
  clock gate in tile 4, which no port shows. In release 1.0 three did
  (doc/verification.rst).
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
