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

![The routed top of release 1.0: vector row (tiles 4 to 7) at the north, south row below, the middle and south bands between](runs/wiq_top_small.png)

## Release 1.0

Release 1.0 is commit `4dd1439`. `make release` in a fresh clone of that
commit, with an empty build folder, rebuilt both levels from the RTL to GDS,
ran the sign-off command with the release bars (`signoff run --release`) at
both levels, ran power and drop again at the typical corner, ran every check
of the project's own on the final layouts, and collected the hand-off views.
Both levels gave **SIGNOFF PASS** and every own check passed
(`runs/release.rst`, `runs/signoff_wiq_tile.txt`, `runs/signoff_wiq_top.txt`).
`signoff/pending` holds no row. Every figure below comes from that run.

## Targets and results

| Target | Specification | Release 1.0 (`4dd1439`) | Record |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup slack +36.9 ps (tile), +51.4 ps (top); flat across both levels +68.8 ps | runs/signoff_wiq_tile.txt, runs/signoff_wiq_top.txt, runs/metrics.rst |
| Hold | at SS and FF | +7.1 ps (tile), +16.8 ps (top), flat +5.2 ps, worst at FF | same |
| Register port clock | 250 MHz, asynchronous | met in func and vecoff, crossings checked | runs/signoff_wiq_top.txt |
| Scan shift clock | 100 MHz | met in mode shift at both levels | same |
| Uncertainty | setup 35 ps, hold 8 ps | in every mode's constraints | constraints/ |
| Port budgets | wakeup 35%, issue 30%, dispatch and credits 45%, register port 50%, scan 40% | held at both levels | runs/signoff_wiq_top.txt |
| Modes | func (rails on), vecoff (VDD_VEC off), shift | all three signed off at SS, TT and FF; `pwr_vec_iso` live in func | same |
| Issue rate | 8 per cycle | 8.000 on RTL and netlists | runs/signoff_wiq_top.txt |
| SLVT share | at most 32% of cells | tile 1.5%, top 15.7%, block 2.8% | runs/metrics.rst |
| Tile outline | rectangle, 52% starting utilization | 72.036 x 72.36 um (5,212.5 um2), 51.7% | runs/metrics.rst |
| Top outline | rectangle, channels at most 12 um | 322.164 x 169.02 um (54,452 um2); channels 10.044 um, bands 11.88 um | runs/metrics.rst |
| Pin edges | dispatch and credits north, wakeup and issue south, register port and power west | held by the layout check | doc/pin_order.rst |
| Layers | tiles M1 to M6, top M7, M8 and M9 power | held by the routing check and the layout check | runs/signoff_wiq_top.txt |
| IR drop, top | 1.9% of the 2.4% at workload power; VDD_VEC at most 1.6% | SS: VDD 1.60%, VDD_VEC 1.08%, VSS 1.70%; TT: 1.50%, 1.02%, 1.53% | runs/ir.rst |
| IR drop, tile | 0.5% | 0.366% at SS, 0.368% at TT | runs/ir.rst |
| IR drop, total | 3% at 1.25 times the workload's power | 2.58% (worst top point plus worst tile point, SS) | runs/ir.rst |
| Power | for the record | 67.8 mW at SS, 78.8 mW at TT, full-issue workload | runs/ir.rst |
| Four-state off and on | no unknown past the clamps, all banks issue again | PASS on the final netlists of both levels, and seen to fail with the clamps held open | runs/gate_sims.rst |
| Scan chains | inside one domain | 4 per tile, 11 at the top, all shift end to end | runs/gate_sims.rst |
| Block size | about 195,000 placed instances | 195,400 placed (8 x 22,123 + 18,416), 204,120 with taps; 156,441 synthesized | runs/metrics.rst |

## Hand-off

`make handoff` collects the views of both signed-off levels into
`build/handoff/`, with `MANIFEST.csv` and `MANIFEST.txt`. It never rebuilds
a layout. It stops with a FAIL line if either sign-off is not PASS, if a
file is missing or empty, or if any input that sign-off recorded has changed
since (the final layouts, GDS, the tile's abstract and views, the RTL, the
testbench and the constraints). The constraints, UPF and pin order are taken
from the commit, HEAD by default, or `HANDOFF_COMMIT`, and the committed pin
order must equal the one that the final top layout gives. `python3
scripts/handoff.py verify --folder DIR` checks a copy against its manifest.
`make release` ends with it.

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
| `make signoff` | both levels from RTL to GDS, both sign-off runs, power and drop at TT, and the project's own checks |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make handoff` | the hand-off views of the signed-off layouts, with a manifest |
| `make vectors`, `make bench` | the testbench vectors from the model, and the testbench at both levels |
| `make function`, `make bench-isobusy` | the testbench with mutants and coverage; the bad off sequence that must fail |
| `make synth`, `make tile-final`, `make top-final` | synthesis and the layout of each level |
| `make final-checks` | flat timing, utilization, SLVT, skew, cell counts, drop sums, UPF check, scan shift and four-state simulations, layout checks |

`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, with which every full
sign-off run compares its main figures.

The test command is `make ci`, which `.ci/run` calls. In a fresh clone of
commit `c23e440` with no home folder set it passed all 14 steps in 12
minutes. It runs the testbench with mutants and coverage at both levels, the
bad off sequence, synthesis, the tile through scan stitching, equivalence of
that netlist with the RTL, the early constraint check of both levels and the
layout check.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, pipeline, clocks, power domains, floorplan, budgets, RTL freeze |
| doc/interface.rst | ports, protocols, registers, resets, the vector row sequences |
| doc/integration.rst | what the core must provide around the block |
| doc/constraints.rst | the port budgets of both levels, derived |
| doc/design_review.rst | the review findings and the test or run that covers each |
| doc/verification.rst | the testbench, its runs, mutants and coverage |
| doc/pin_order.rst | the pin order for rename and the execution clusters |
| upf/wiq_top.upf | the power intent of PD_TOP and PD_VEC |
| runs/README.rst | the table of runs and their records |
| runs/release.rst | the release run of 1.0 |
| runs/ir.rst | the static drop of both levels at SS and TT |

## Closed and open

Closed in release 1.0: review findings R1 to R17, both levels signed off with
the release bars from one clean clone, the two results (static drop on both
rails at both corners, four-state off and on of the final netlists), the UPF
check, and the hand-off views.

These weaknesses are known and stay open.

- At most 15 of the 16 groups are live at once under legal traffic (review
  R14). A reserve of one free group for `cred_hold` was reviewed without
  fault but is not applied, since after RTL freeze it must come as an ECO
  with its own sign-off configuration.
- Three mutants of the top cannot be caught at the ports
  (doc/verification.rst).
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
- Flat hold at FF is +5.2 ps, against +7.1 ps for the tile alone.
- Read in plain OpenSTA, the hand-off SDC of mode shift leaves 108 endpoints
  of the top unconstrained (outputs of the vector tiles), because the kit's
  clock gate model passes no edge with its test enable held high. The
  sign-off command times them with a corrected model.
