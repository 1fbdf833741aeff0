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
always-on top.

![The routed top of release 1.1: vector row (tiles 4 to 7) at the north, south row below, the middle and south bands between](runs/wiq_top_eco1_small.png)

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

| Target | Specification | Release 1.1 (`525f362`) | Record |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup slack +36.9 ps (tile), +51.1 ps (top); flat across both levels +64.2 ps | runs/release_1.1.rst, runs/eco1.rst |
| Hold | at SS and FF | +7.1 ps (tile), +16.8 ps (top), flat +5.1 ps, worst at FF | same |
| Register port clock | 250 MHz, asynchronous | met in func and vecoff, crossings checked | runs/release_1.1.rst |
| Scan shift clock | 100 MHz | met in mode shift at both levels | same |
| Uncertainty | setup 35 ps, hold 8 ps | in every mode's constraints | constraints/ |
| Port budgets | wakeup 35%, issue 30%, dispatch and credits 45%, register port 50%, scan 40% | held at both levels | runs/release_1.1.rst |
| Modes | func (rails on), vecoff (VDD_VEC off), shift | all three signed off at SS, TT and FF; `pwr_vec_iso` live in func | same |
| Issue rate | 8 per cycle | 8.000 on RTL and netlists | runs/release_1.1.rst |
| Live dispatch groups | 16 (ECO 1) | 16 in the `groups` run (15 in release 1.0) | runs/eco1.rst, doc/verification.rst |
| SLVT share | at most 32% of cells | tile 1.5%, top 15.7%, block 2.8% | runs/eco1.rst |
| Tile outline | rectangle, 52% starting utilization | 72.036 x 72.36 um (5,212.5 um2), 51.7% | runs/metrics.rst |
| Top outline | rectangle, channels at most 12 um | 322.164 x 169.02 um (54,452 um2); channels 10.044 um, bands 11.88 um | runs/eco1.rst |
| Pin edges | dispatch and credits north, wakeup and issue south, register port and power west | held by the layout check; pin order unchanged by the ECO | doc/pin_order.rst |
| Layers | tiles M1 to M6, top M7, M8 and M9 power | held by the routing check and the layout check | runs/release_1.1.rst |
| IR drop, top | 1.9% of the 2.4% at workload power; VDD_VEC at most 1.6% | SS: VDD 1.60%, VDD_VEC 1.08%, VSS 1.70%; TT: 1.50%, 1.02%, 1.53% | runs/eco1.rst, runs/ir.rst |
| IR drop, tile | 0.5% | 0.366% at SS, 0.368% at TT | runs/ir.rst |
| IR drop, total | 3% at 1.25 times the workload's power | 2.58% (worst top point plus worst tile point, SS); worst tile sum 1.81% | runs/eco1.rst |
| Power | for the record | 67.8 mW at SS, 78.9 mW at TT, full-issue workload | runs/eco1.rst |
| Four-state off and on | no unknown past the clamps, all banks issue again | PASS on the final netlists of the ECO top and the tile, and seen to fail with the clamps held open | runs/eco1.rst |
| Scan chains | inside one domain | 4 per tile, 11 at the top, all shift end to end | runs/eco1.rst |
| Block size | about 195,000 placed instances | 195,354 placed (8 x 22,123 + 18,370), 204,074 with taps | runs/eco1.rst |
| ECO size | cells added, removed, moved (ECO 1's own goals) | 37 added (at most 37), 83 removed (at most 83), 0 moved, 0 resized | runs/eco1.rst |

## Release 1.0

Release 1.0 is commit `4dd1439` (`runs/release.rst`). Its top is the start
of ECO 1. `make signoff` still rebuilds it, and `make release-1.0` runs its
release recipe. The release run of 1.1 rebuilt its final layouts to the
release run's DEFs byte for byte, as `eco/release_1.0_defs.sha256` records,
and `make release-1.0` in a fresh clone of `757dcb9` signed off both levels
of 1.0 again with the release bars and the same DEFs (`runs/eco1.rst`).

## Hand-off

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
manifest. `make release` ends with `make handoff-eco1`.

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
| `make release` | release 1.1: the tile of 1.0 and the ECO top from RTL to GDS, both sign-off runs with the release bars, power and drop at TT, the own checks on the ECO layout, the check that 1.0 rebuilt to its release DEFs, then `make handoff-eco1` |
| `make signoff-eco` | the same without the release bars and the hand-off |
| `make eco` | ECO 1 on the routed top of 1.0, which it builds first where it is missing: patched synthesis, cone, ECO stage, final stage, GDS and views in `build/eco1/top` |
| `make eco1-src`, `make eco1-vectors`, `make eco1-bench` | the patched copy of the sources, its vectors and its testbench |
| `make eco1-bench-release` | the ECO testbench on the RTL of release 1.0, which must fail |
| `make eco1-checks` | the own checks on the ECO layout |
| `make signoff`, `make release-1.0` | release 1.0: both levels from RTL to GDS, both sign-off runs, power and drop at TT and the own checks, and its release recipe with `make handoff` |
| `make handoff`, `make handoff-eco1` | the hand-off views of 1.0 or 1.1, with a manifest |
| `make vectors`, `make bench` | the testbench vectors from the model, and the testbench at both levels |
| `make function`, `make bench-isobusy` | the testbench with mutants and coverage; the bad off sequence that must fail |
| `make synth`, `make tile-final`, `make top-final` | synthesis and the layout of each level |
| `make final-checks` | flat timing, utilization, SLVT, skew, cell counts, drop sums, UPF check, scan shift and four-state simulations, layout checks on release 1.0 |

`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, with which every full
sign-off run compares its main figures.

The test command is `make ci`, which `.ci/run` calls. In a fresh clone of
commit `f5409b5` with no home folder set it passed all 19 steps in 13
minutes. It runs the testbench with mutants and coverage at both levels of
release 1.0, the bad off sequence, the ECO testbench on the patched copy
(lock, design and bench of the ECO configuration) and on the RTL of 1.0,
where it must fail, synthesis, the tile through scan stitching, equivalence
of that netlist with the RTL, the early constraint check of both levels and
of the patched netlist, and the layout check. The tools are named in
`tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, pipeline, clocks, power domains, floorplan, budgets, RTL freeze |
| doc/interface.rst | ports, protocols, registers, resets, the vector row sequences |
| doc/integration.rst | what the core must provide around the block |
| doc/constraints.rst | the port budgets of both levels, derived |
| doc/design_review.rst | the review findings and the test or run that covers each |
| doc/verification.rst | the testbench, its runs, mutants and coverage, and the ECO 1 changes |
| doc/pin_order.rst | the pin order for rename and the execution clusters |
| upf/wiq_top.upf | the power intent of PD_TOP and PD_VEC |
| runs/README.rst | the table of runs and their records |
| runs/release.rst | the release run of 1.0 |
| runs/eco1.rst | ECO 1: cone, stage, sign-off and own checks |
| runs/release_1.1.rst | the release run of 1.1 |
| runs/ir.rst | the static drop of both levels at SS and TT |

## Closed and open

Closed in release 1.0: review findings R1 to R17, both levels signed off with
the release bars from one clean clone, the two results (static drop on both
rails at both corners, four-state off and on of the final netlists), the UPF
check, and the hand-off views. Closed in release 1.1: review R14, since all
16 groups can be live, as ECO 1 with its own sign-off configuration, its
own goals and the own checks on the ECO layout, and release 1.0 rebuilt to
its release DEFs.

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
- Read in plain OpenSTA, the hand-off SDC of mode shift leaves 108 endpoints
  of the top unconstrained (outputs of the vector tiles), because the kit's
  clock gate model passes no edge with its test enable held high. The
  sign-off command times them with a corrected model.
