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

![The routed top: vector row (tiles 4 to 7) at the north, south row below, the middle and south bands between](runs/wiq_top_small.png)

## Status

Both levels give **SIGNOFF PASS** in full runs of the sign-off command
(`runs/signoff_wiq_tile.txt`, `runs/signoff_wiq_top.txt`), and every check
of the project's own (flat timing, utilization, SLVT share, skew, scan
shift, four-state reset, four-state off and on, layout check) passes on
those layouts. The RTL is frozen. `make signoff` from a clean clone of
commit `6a49c1b` gave SIGNOFF PASS at both levels with the same figures, and
found two faults in the project's own checks, mended since
(`runs/clean_rebuild.rst`). The runs above are of the layouts that the
commit adding this text builds, with the top's ECO hold margin; a clean
`make signoff` of that commit has not been run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup slack +34.4 ps (tile), +52.2 ps (top); flat across both levels +68.8 ps | runs/signoff_wiq_tile.txt, runs/signoff_wiq_top.txt, runs/metrics.rst |
| Hold | at SS and FF | +8.0 ps (tile), +16.8 ps (top), flat +8.0 ps, worst at FF | same |
| Register port clock | 250 MHz, asynchronous | met in func and vecoff, crossings checked | runs/signoff_wiq_top.txt |
| Scan shift clock | 100 MHz | met in mode shift at both levels | same |
| Uncertainty | setup 35 ps, hold 8 ps | in every mode's constraints | constraints/ |
| Port budgets | wakeup 35%, issue 30%, dispatch and credits 45%, register port 50%, scan 40% | held at both levels (sdc check) | same |
| Modes | func, vecoff, shift | all three signed off at SS, TT and FF | same |
| Issue rate | 8.0 per cycle | 8.000 on RTL and netlists | runs/signoff_wiq_top.txt |
| SLVT share | at most 32% of cells | tile 2.0%, top 18.2%, block 3.5% | runs/metrics.rst |
| Tile outline | rectangle, 52% starting utilization | 72.036 x 72.36 um, 51.7% | runs/metrics.rst |
| Top channels | at most 12 um | column channels 10.044 um, bands 11.88 um | runs/metrics.rst |
| Top outline | rectangle | 322.164 x 169.02 um | runs/top_route.rst |
| Pin edges | dispatch and credits north, wakeup and issue south, register port and power west | held by the layout check | flow/check_layout.py |
| Layers | tiles M1 to M6, top M7, M8 and M9 power | held by the routing check and the layout check | same |
| IR drop | 3% at 1.25 times workload power, 1.9% top and 0.5% tile at workload power | tile 0.373%; top VDD 1.52%, VDD_VEC 1.80%, VSS 1.43% | runs/signoff_wiq_tile.txt, runs/signoff_wiq_top.txt |
| Power | for the record | 78.4 mW at TT on the full-issue workload, 68.5 mW of it in the tiles | runs/signoff_wiq_top.txt |
| Clock skew | for the record | tile 20.0 ps with 151 ps insertion, top 15.0 ps with 342 ps; tile registers 6.8 ps from the top's mean | runs/metrics.rst |
| Four-state off and on simulation | no unknown past the clamps, all banks issue again | PASS on the final netlists | runs/gate_sims.rst |
| Scan chains | 4 per tile, 11 at the top, no chain across a domain | all 11 shift end to end on the final netlists | runs/gate_sims.rst |
| Middle band congestion | no overflow (review R1) | 0 tracks at global route | runs/top_place.rst |
| Tile size | nearest 23,000 cells with ENTRIES in 24 to 40 | 18,303 cells at ENTRIES = 40, the top of the range | runs/synth_first.rst |
| Top size | about 10,000 cells | 9,773 at synthesis, 18,310 placed | runs/synth_first.rst, runs/signoff_wiq_top.txt |
| Block size | about 195,000 placed instances | 156,153 cells over both levels (ENTRIES is at its limit of 40) | runs/signoff_wiq_top.txt |

## Building

You need the installed sign-off command `signoff`, which is the project's
sign-off and judges every check it makes, and the tools that
`tools/README.rst` names with their versions. Every result is rebuilt from
the committed files.

| Command | What it does |
|---|---|
| `make ci` | the CI checks; it ends with a pass and fail count |
| `make signoff` | both levels from RTL to GDS, both sign-off runs and the project's own checks |
| `make vectors`, `make bench` | the testbench vectors from the model, and the testbench at both levels |
| `make function` | the testbench with mutants and coverage |
| `make synth`, `make tile-final`, `make top-final` | synthesis and the layout of each level |
| `make metrics`, `make gate` | flat timing, utilization, SLVT, skew; scan shift and four-state simulations |

The test command is `make ci`, which `.ci/run` calls. In a fresh clone of
commit `130b13e` with an empty home folder it passed all 13 steps in about
15 minutes. It runs the testbench
with mutants and coverage at both levels, synthesis, the tile through scan
stitching, equivalence of that netlist with the RTL, the early constraint
check of both levels and the layout check.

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

## Open items

Nothing fails in the sign-off runs or the project's checks, so
`signoff/pending` holds no row. These are the weaknesses known.

- The whole block has 156,153 cells against the plan's 195,000. ENTRIES is
  at 40, the top of its accepted range, and no logic was added to reach a
  size.
- At most 15 of the 16 groups are live at once under legal traffic (review
  R14). The sixteenth is a spare.
- Three mutants of the top cannot be caught at the ports
  (doc/verification.rst).
- The UPF is not read by any tool of the flow. The clamps it describes are
  in the RTL and are checked by simulation and by the layout check.
- `pwr_vec_iso` is held by case analysis in every mode, so the sign-off
  crossing check does not see its synchronizer. It is covered by the
  testbench and the off and on simulation.
- The top uses SLVT on repair buffers beyond the wakeup path (18.2% of its
  own cells), within the 32% limit.
- The VDD_VEC drop (1.80% against 1.9%) is the thinnest margin. There is no
  VDD_VEC bump over column 3.
- DRC runs on a sample of windows (36 of 64 in the tile, 113 of 561 at the
  top).
