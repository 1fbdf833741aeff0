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
always-on top. Release 1.2 runs the same block at 900.9 MHz, and release 1.3
gates the tile's wakeup compare by slice of entries for less power at
850 MHz, each as a drop-in replacement for release 1.1. Release 1.3.1 signs
off release 1.3 again at busier workloads. Release 1.4 lays out release 1.3 again with 450 groups of
spare cells for metal-only changes. Releases 1.4.1 and 1.2.1, the releases in
force, mend the register port across a core reset on the routed tops of
releases 1.4 and 1.2, in metal alone for 1.4.1, and their netlists hold the
isolation signal that the UPF names.

![The routed top of release 1.3: tiles 4 to 7 at the north, the south row below](runs/wiq_top_lp_small.png)

## Targets and results

Each column gives the figures of one release run, made with the release bars
in a fresh clone of the commit in its heading (record "Releases"). Release
1.3.1 keeps the layouts, netlists and views of `eafcf0a`, so every row it
does not change reads "as 1.3"; release 1.4 is in "Spare cells of release
1.4". Releases 1.2.1 and 1.4.1 replace 1.2 and 1.4, whose figures are in the
record "Releases", and both ran from `73c5faa` (record "Register port
mend"). Slacks are given for the tile, the top and flat across both levels.

| Target | Specification | 1.1 (`525f362`) | 1.2.1, 900 MHz (`73c5faa`) | 1.3 (`eafcf0a`) | 1.3.1 (`47058b3`) | 1.4.1 (`73c5faa`) | Record |
|---|---|---|---|---|---|---|---|
| Setup at SS | 850 MHz (1.176 ns) with 5% OCV, 1.2 at 1.110 ns, at least +20 ps from 1.3 | +36.9, +51.1, +64.2 ps | +23.3, +9.3, +13.9 ps | +34.2, +41.1, +38.4 ps | as 1.3 | +30.3, +50.5, +41.8 ps | Releases |
| Hold, worst at FF | at SS and FF | +7.1, +16.8, +5.1 ps | +9.8, +16.7, +9.8 ps | +11.5, +16.6, +12.0 ps | as 1.3 | +11.7, +16.6, +11.7 ps | same |
| Register port clock | 250 MHz, asynchronous | met, crossings checked | same | same | as 1.3 | as 1.3 | same |
| Register access across a core reset | performed once, acknowledge held until reg_req falls | repeated after the reset | performed once | repeated | as 1.3 | performed once | Register port mend |
| Isolation signal in the netlist | the UPF's, in the hand-off netlist | `_01601_` | `clamp_pass` | `_01601_` | as 1.3 | `clamp_pass` | same |
| Scan shift clock | 100 MHz | met at both levels | same | same | as 1.3 | as 1.3 | same |
| Uncertainty | setup 35 ps, hold 8 ps | in every mode | same | same | as 1.3 | as 1.3 | Constraints |
| Port budgets | wakeup 35%, issue 30%, dispatch and credits 45%, register port 50%, scan 40% | held | held at 1.110 ns | held | as 1.3 | held | same |
| Modes | func, vecoff (VDD_VEC off), shift | signed off at SS, TT, FF | same | same | as 1.3 | as 1.3 | Releases |
| Issue rate | 8 per cycle | 8.000 | 8.000 | 8.000 | 8.000 on workload_busy | 8.000, busy 8.000 | Verification |
| Live dispatch groups | 16 (ECO 1) | 16 (1.0: 15) | 16 | 16 | as 1.3 | 16 | same |
| SLVT share (tile, top, block) | at most 32% of cells | 1.5, 15.7, 2.8% | 0.2, 6.3, 0.8% | 0.8, 3.0, 1.0% | as 1.3 | 1.0, 2.7, 1.2% | Project measurements |
| Tile outline | rectangle, 52% starting utilization | 72.036 x 72.36 um, 51.7% | 51.8% | 52.8% | as 1.3 | as 1.3 | same |
| Top outline | rectangle, channels at most 12 um | 322.164 x 169.02 um, channels 10.044 um | same | same | as 1.3 | as 1.3 | same |
| Pin edges | dispatch and credits north, wakeup and issue south, register port and power west | held, pin order unchanged | same | same | as 1.3 | held, pin order unchanged | Pin order of wiq_top |
| Layers | tiles M1 to M6, top M7, M8 and M9 power | held | same | same | as 1.3 | as 1.3 | Releases |
| IR drop, top (VDD, VDD_VEC, VSS) | 1.9% of the 2.4% at workload power, VDD_VEC 1.6% | SS 1.60, 1.08, 1.70%; TT 1.50, 1.02, 1.53% | SS 1.66, 1.12, 1.64%; TT 1.59, 1.06, 1.47% | SS 1.34, 0.37, 1.24%; TT 1.21, 0.32, 1.13% | at workload_busy: SS 1.47, 0.86, 1.43%; TT 1.41, 0.80, 1.35% | busy: SS 1.50, 0.87, 1.52%; TT 1.44, 0.80, 1.39% | Static IR drop |
| IR drop, tile | 0.5% | 0.366% SS, 0.368% TT | 0.383%, 0.386% | 0.324%, 0.329% | 0.326%, 0.331% at workload_busy | 0.363%, 0.365% busy | same |
| IR drop, total | 3% at 1.25 times the workload's power | 2.58% (SS), worst tile sum 1.81% | 2.54%, 1.86% | 2.08%, 0.87% (a scaled estimate, replaced in 1.3.1) | measured at workload_busy: 2.25% (SS), worst tile sum 1.48% | busy: 2.33% (SS), worst tile sum 1.54% | same |
| Power, SS and TT | for the record | 67.8, 78.9 mW | 69.8, 81.5 mW | workload 28.5, 31.2; mix 42.7, 48.8; busy 55.1, 63.5 mW (mix and busy measured in 1.3.1) | workload 28.5, 31.2; workload_mix 42.7, 48.8; workload_busy 55.1, 63.5 mW | workload 29.2, 32.0; busy 55.6, 63.9 mW | Power recovery at 850 MHz |
| Block power at SS | from 1.3 at most 61.0 mW, tile 6.55 mW | 67.8 mW, tile 7.40 mW | 69.8 mW | **28.53 mW, tile 2.562 mW** | workload 28.53 mW; mix 42.72 mW; **busy 55.14 mW, tile 5.891 mW** | **29.19 mW, tile 2.646; busy 55.56, tile 5.944** | same |
| Four-state off and on | no unknown past the clamps, all banks issue again | PASS, fails with the clamps held open | same | same | as 1.3 | PASS | Releases |
| Scan chains | inside one domain | 4 per tile, 11 at the top | same | same | as 1.3 | as 1.3, spare flops on chains | same |
| Placed instances | about 195,000 | 195,354 | 192,633 | 194,405 | as 1.3 | 198,013 (2,130 spares) | same |
| ECO size | ECO 1's own goals | 37 added, 83 removed, 0 moved | 2 added, 0 removed, 0 moved | none | as 1.3 | in metal alone: 2 spare gates taken, no cell changed | ECO 1 |

## Building

The tools are named with their versions in `tools/README.rst`. The installed
`signoff` command is the project's sign-off, and only a SIGNOFF PASS is
signed off. Every result is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the CI checks, ending with a pass and fail count |
| `make release` | releases 1.4.1 and 1.2.1 (`make release-1.4.1`, `make release-1.2.1`) from a clean clone: the start layouts checked against the digests of 1.4 and 1.2, the mend on each top, the sign-off runs with the release bars, TT, every own check and the hand-off |
| `make release-1.4`, `make release-1.3.1` | the recipes of releases 1.4 and 1.3.1 |
| `make rp-checks`, `make rp900-checks` | the own checks of releases 1.4.1 and 1.2.1 |
| `make sp-checks` | the own checks of release 1.4, the spare check among them |
| `make release-defs-check` | releases 1.0 to 1.3 rebuilt to their release DEFs |
| `make vectors-1176-check` | every locked vector file against release 1.1's |
| `make signoff` | every sign-off configuration in `signoff/`, then every release's own checks |

The record "Build commands" lists every target. In a fresh clone of
`082ccde`, `make ci` passed all 45 steps in 12 minutes 46 seconds beside
other runs.

## Documents

| Document | File | Contents |
|---|---|---|
| Whirligig-IQ specification | doc/plan.rst | units, pipeline, clocks, domains, floorplan, budgets, each release's plan |
| Whirligig-IQ interface | doc/interface.rst | ports, protocols, registers, resets |
| Integration notes | doc/integration.rst | what the core must provide around the block |
| Constraints | doc/constraints.rst | the port budgets of both levels |
| Design review | doc/design_review.rst | review findings and their tests and runs |
| Verification | doc/verification.rst | the testbench, its runs, mutants and coverage |
| Pin order of wiq_top | doc/pin_order.rst | the pin order for rename and the execution clusters |
| Build commands | doc/commands.rst | every make target |
| UPF | upf/wiq_top.upf, upf/wiq_top_1.0_to_1.4.upf | the power intent of PD_TOP and PD_VEC, of 1.4.1 and 1.2.1 and of 1.0 to 1.4 |
| Runs | runs/README.rst | the table of runs and their records |
| Releases | runs/releases.rst | each release's commit and release run, the hand-off and CI |
| Known weaknesses | runs/weaknesses.rst | what stays open, by release |
| Power recovery at 850 MHz | runs/power.rst | release 1.3's power by class, before and after each lever |
| Spare cells of release 1.4 | runs/spares.rst | the spare placement, checks, clocks and power |
| Register port mend | runs/regport.rst | releases 1.4.1 and 1.2.1: the case, the change in gates, sign-off |

## Closed and open

Releases 1.0 to 1.4 are closed. Each gave SIGNOFF PASS with the release
bars in a fresh clone of its commit, passed every own check and was handed
off. Every review finding has its test or run (Design review).

Releases 1.4.1 and 1.2.1 (`73c5faa`) are closed and are the releases in
force. In their release runs all six configurations gave SIGNOFF PASS,
every own check passed and both were handed off. They replace releases
1.4 and 1.2, which repeat a register access that a core reset meets. The
UPF of releases 1.0 to 1.4 names the isolation signal `_01601_`, as their
netlists do. Each new run list leaves one drawn mutant that only the other
list catches, and `cred_hold_q` lies 33.6 um from its nearest spare group
(Known weaknesses).

`make signoff` ran in parts from clean clones of `082ccde`, and of
`08af4a6` for releases 1.0, 1.2 and 1.3, whose power intent checks passed
on a second run at `082ccde`. All 16 layout configurations gave SIGNOFF
PASS, the ECO bench failed release 1.0's RTL as it must, and every own
check passed (record "Sign-off of every configuration").
