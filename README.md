# Hvar-TSD

Hvar-TSD is the luma transform-size decision unit of an H.264 High-profile inter encoder. For each 16x16 macroblock it forms the residual, runs both the 4x4 and the 8x8 integer transforms, quantizes, dequantizes and reconstructs both exactly, estimates the CABAC rate of both level sets from working context states, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. The chosen levels stream to the entropy coder and the chosen reconstruction to the deblocking filter. It is one hardened partition on ASAP7 with ten SRAM macros and two quantizer lanes. Release 1.3 runs `clk` at 800 ps (1.25 GHz) on the outline and pins of release 1.0, which ran at 943 ps (1.06 GHz). The current release, 1.4.1, is release 1.3 with a clock gate on every memory clock pin and on the idle register banks, and with its context port mended against the register reset. It draws 43.7 mW where release 1.3 draws 96.3 mW while macroblocks flow.

![Release 1.4.1](doc/images/lowpower_1_4_1.png)

Release 1.4.1 placed (`make lowpower-floorplan-image`, run r19): registers coloured by unit, logic cells dark grey, pins yellow. Input stage red, forward transforms orange, quantizer lanes yellow, register port white, inverse transforms and reconstruction green, rate estimators cyan, decision and output blue, context port magenta. The pictures of every release are in the release notes ([Hvar-TSD releases](doc/releases.rst)).

## Targets

Release 1.4.1 is signed off in run r19, release 1.3 in run r15 (records in `runs/`). Timing is at SS 0.63 V 100 C with 5% OCV and the specification's uncertainties, hold at FF. Figures through a memory, the power among them, rest on its typical-only model and are estimates.

| target | limit | release 1.4.1 (r19) | release 1.3 (r15) |
|---|---|---|---|
| power while macroblocks flow, TT | at most 50 mW (our goal for 1.4) | 43.7 mW (29.6 mW over the whole workload run) | 96.3 mW (85.4 mW) |
| setup, `func`, SS | slack at least 0 at 800 ps | +11.6 ps, TNS 0 | +16.8 ps, TNS 0 |
| hold, `func`, FF | slack at least 0 | +2.1 ps | +6.8 ps |
| setup and hold, `shift` | 5 ns, slack at least 0 | +171.2 ps, +7.6 ps | +182.8 ps, +6.7 ps |
| throughput (`bench_cycles_per_mb`) | at most 320 | 304 at 2 lanes, 274 at 8 | the same |
| register reset alone against the context port | a load never mixes two sets, no port accepts in reset | the bench's register reset run passes at 2 and 8 lanes | both faults present |
| outline, pins, supply straps | release 1.0's | unchanged | unchanged |
| mean `clk` arrival, SS / TT / FF | within 10 ps of release 1.3's (ours) | 332.8 / 245.6 / 196.6 ps | 331.3 / 243.5 / 193.7 ps |
| placed instances | about 50,000 | 64,340 (56,558 at synthesis) | 64,323 (56,696) |
| hold buffers | within 3,504 to 4,260 (ours for 1.4) | 3,860, 293 at memory inputs | 3,504, 207 |
| static IR drop, sign-off's memory power | at most 2% each rail (1.7% our own) | 0.47% VDD, 0.58% VSS | 1.30%, 1.54% |
| SLVT share | at most 32% of cells | 8.6%, every register LVT | 6.7% |
| DRC, LVS, router, equivalence | clean, proved | clean, proved | clean, proved |
| scan | 16 chains, 15 on `clk` within one flop | 1,141 to 1,142 flops on `clk`, 81 on `reg_clk` | 1,150 to 1,151, 81 |
| port registers of `clk` | within 5% of the period of the mean arrival | 12.0 ps of 40 ps | 18.9 ps |
| coverage, lines and branches | 90% | 99.86%, 99.60% | 99.86%, 99.60% |
| mutants killed, all and control | 85%, 70% | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |

## Releases

| release | commit | what | sign-off run | verdict |
|---|---|---|---|---|
| 1.0 | 1387770 | the design as specified | r10, `signoff/tsd.toml` | SIGNOFF PASS |
| 1.1 | 5edd884 | 1.0 with ECO 1, the transform-size bias (TSIZE_BIAS at 0x010), on the routed 1.0 database | r11, `signoff/tsd.toml` and `signoff/tsd_eco.toml` | SIGNOFF PASS for both |
| 1.2 | bb588db | 1.1's function on a compact outline (die 24,196 um2), laid out from the start | r13, `signoff/tsd_compact.toml` | SIGNOFF PASS |
| 1.3 | a6c7770 | speed grade: 1.1's function with `clk` at 800 ps on release 1.x's outline, pins and straps, laid out from the start | r15, `signoff/tsd_1g25.toml` | SIGNOFF PASS |
| 1.4 | f6947a9 | power recovery: 1.3 with clock gates on the 16 memory clock pins and 21 idle register banks, taken in place of 1.3 | r18, `signoff/tsd_1g25_lp.toml` | SIGNOFF PASS |
| 1.4.1 | c17882a | 1.4 with the context port mended against the register reset, laid out again; replaces 1.4 | r19, `signoff/tsd_1g25_lp.toml` | SIGNOFF PASS |

`eco/` holds ECO 1 as patches of the RTL, model and bench with its layout scripts, `compact/` the settings of release 1.2, `grade/` those of release 1.3 with its four RTL patches, and `lowpower/` those of releases 1.4 and 1.4.1 with release 1.4's four RTL patches and release 1.4.1's RTL and bench patches. Releases 1.0 to 1.4 carry two faults of the context port against a register reset, which the release notes list. The release notes give each release's targets, pictures, sign-off and open items.

## Status

Every release has SIGNOFF PASS from a whole sign-off run and passes all our own checks. Release 1.4.1's run r19 passed 28 checks, the 50 mW power goal included (43.7 mW), on a layout made in 9 minutes, and the bench's register reset run, which checks both faults, fails on release 1.4's RTL and passes on release 1.4.1's at 2 and 8 lanes. A whole `make signoff` of all five configurations in a fresh clone of 8ce9f77, from an empty build folder, rebuilt the final DEFs of releases 1.0 to 1.3 with their recorded checksums (650802d7, 371a7cd5, 13dafe97, c7504f08) and release 1.4.1's with the workspace's (25011757), gave SIGNOFF PASS for all five configurations, passed all our own checks and wrote the same figures into `runs/signoff.csv` (run r19).

## Open

- Releases 1.0 to 1.4 carry the two faults of the context port against a register reset that release 1.4.1 mends (a snapshot load that mixes two banks, and `ctx_ready` high in a register reset). They stay as released.
- Release 1.4.1's memory-input hold buffers, 293, are above release 1.3's 207, as release 1.4's 365 were. The memory clock pins arrive at the mean register arrival, so they come from the placement, and the tree does not fix them (run r18).
- Release 1.4.1's slacks are small: hold +2.1 ps at FF at a register-port input, setup +11.6 ps at SS at the context port's input.
- The register reset checks try one offset a clock cycle at one phase of `reg_clk` against `clk`, and send the 4x4 return only with the unit idle.
- Sign-off's mutant 10 of releases 1.4 and 1.4.1, the clock of the context port's buffer gate inverted, survives. A proof of the port's buffer shows it equal at the cycle level, so no bench run can catch it. Control mutants 100 and 107 of release 1.3 survive in release 1.4.1 as 101 and 107; only our own case catches 107, on either release's RTL (`make grade-probe-distortion`, `make lowpower-probe-distortion`).
- The power saving rests on the kit's fake memory views, which charge every memory clock edge the same with or without an access. A real memory view would show less. Every power and drop figure is an estimate, and sign-off's drop charges each memory its model's power plus 1.5 mW.
- Global routing leaves gcell edges one track over the adjusted capacity, none over the real one: 5 in release 1.4.1, 7 in release 1.3. Detailed routing is clean.
- Release 1.4.1 places 64,340 instances and release 1.3 64,323, about 29% above the planned 50,000, at the smallest lane count.
- The input-port hold buffers (740 in release 1.4.1, 691 in release 1.3) make up for the 5% OCV derate on both clock paths, the capture flop's offset from the mean, the 8 ps hold uncertainty and the flop's hold time, since the port budgets count from the mean arrival (run r15, section Correction: input-port hold).
- Sign-off's `rtl` check leaves some compare points of `u_decide.partial_high` to 20,000 random cycles, and our own equivalence run proves the whole netlist.
- The specification's limits give `scan_en` no budget in shift mode, so it is bounded like the asynchronous inputs, to one func period from the pin with no hold check.
- Sign-off's bench, mutant and coverage checks build the RTL at its 2 lanes. CI runs every bench run at 4 and 8 lanes as well on each release's RTL (`make bench-lanes`, run r20), but measures no mutants or coverage there. A probe of the 4- and 8-lane level-word code of the front end left seven one-line changes that no run catches (run r20). Four keep the counts of blocks written at zero and slow the workload to 295 cycles a macroblock at 4 lanes or 289 at 8, against 274 and within the 320 limit; no check holds the workload to the specification's 274 at 8 lanes. Three leave the level write enable or the 8-lane queue count unreset, which by our reasoning no output shows.
- Mutants 22 (a clock gate's test enable) and 27 (a context reloaded before use) survive in every release and change nothing seen at the ports, as far as we can tell. Their equivalence proofs ended without an answer (`tools/mutant_equiv.sh`).
- `duplicates` still shows much of the walk of `tsd_rate4` repeated in `tsd_rate8`, and port lists repeated in the bench and the test wrappers.

## Use

`make ci` is the test command, which CI runs (`.ci/run`). It runs the model's tests, the sign-off command's lock, design, bench, mutant and coverage checks, every bench run of `design.json` again at 4 and 8 lanes (`make bench-lanes`), since sign-off builds the RTL at its own 2 lanes, with its failing demonstration on a fault that only 8 lanes have (`make bench-lanes-bad`), the failing demonstrations of our own checks, synthesis and the layout through detailed placement with the cell-list, SLVT and floorplan checks, the equivalence proof and scan shift simulation of the placed netlist, and the early sign-off on the placed DEF. Beside these run the patched model's tests and bench on the patched RTL, at 4 and 8 lanes as well (`make eco-ci`), with the failing demonstration of the netlist-change derivation, the compact derivative's placement with its target checks and early sign-off (`make compact-ci`), and the chains of the speed grade (`make grade-ci`) and of release 1.4.1 (`make lowpower-ci`), each within a budget of its own of 22 minutes: the locked bench with mutants and coverage on the release's RTL and every bench run at 4 and 8 lanes, its synthesis and placement with the floorplan, pin-position and scan target check and its failing demonstration on a moved pin, and its early sign-off. On 8 threads CI took 12.0 minutes on a fresh clone of 8ee9944, with the bench at 4 and 8 lanes, and nothing else running but one 15-second bench run (run r20), and 13.4 minutes on a fresh clone of 8ce9f77, without it, on an earlier machine of the same kind. A fresh clone of a3eb829, with release 1.4's chain, took 15.9 minutes on an earlier machine of the same kind, on which release 1.4's layout took 12 minutes where release 1.4.1's takes 9 here, and 20.7 minutes there while a whole sign-off run took 8 threads beside it.

`make signoff` rebuilds everything to GDS, the release 1.0 layout with the ECO on it and, side by side, the compact derivative, the speed grade and release 1.4.1, writes the hand-off views of all five (LEF, Liberty and SPEF at three corners, netlists, SDC for each mode and corner), runs the whole sign-off of each configuration in turn, which records its figures in `runs/signoff.csv`, and our own checks on each layout. From an empty build folder in a fresh clone of 8ce9f77, with all five configurations, it took 2 hours 21 minutes on 8 threads in one call with nothing else running (run r19).

Each release's make targets are in the release notes: `make gds views ir` and `make signoff-own` for release 1.0, `make eco-layout` for ECO 1, `make compact` for release 1.2, `make grade` for release 1.3 and `make lowpower` for release 1.4.1, each in a build folder of its own. `make views views-check` writes the hand-off views from the routed layout and reads them back at a top level, as the integration notes describe.

Required tools: the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS counts as signed off), and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. The layout runs the stages of OpenROAD-flow-scripts from `$FLOW_HOME` with the block's own steps as hooks (specification, section Layout flow) and reads its ASAP7 platform in place. `build/` holds every generated file and can be a link to another disk.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, integration notes, release notes, for releases 1.0 to 1.4.1 |
| `rtl/`, `tb/`, `model/` | SystemVerilog, one module a file; testbench, reset bench and memory models; bit-exact reference model and vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/`, `flow/` | SDC for modes `func` and `shift`; settings and hooks of the layout flow, restricted library, scan, views, pictures, own checks |
| `signoff/`, `runs/` | sign-off configurations, locked limits and pending items; table of runs, records, recorded sign-off figures |
| `tools/` | everything specific to the tools: synthesis script, command lines, tool README |
| `eco/`, `compact/`, `grade/`, `lowpower/` | releases 1.1, 1.2, 1.3 and 1.4 to 1.4.1: patches, settings, memory places, pin order, make rules and release 1.4's power scripts |
