# Hvar-TSD

Hvar-TSD is the luma transform-size decision unit of an H.264 High-profile inter encoder. For each 16x16 macroblock it forms the residual, runs both the 4x4 and the 8x8 integer transforms, quantizes, dequantizes and reconstructs both exactly, estimates the CABAC rate of both level sets from working context states, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. The chosen levels stream to the entropy coder and the chosen reconstruction to the deblocking filter. It is one hardened partition on ASAP7 with ten SRAM macros and two quantizer lanes. The current release, 1.3, runs `clk` at 800 ps (1.25 GHz) on the outline and pins of release 1.0, which ran at 943 ps (1.06 GHz).

![Release 1.3](doc/images/grade.png)

Release 1.3 placed (`make grade-floorplan-image`): registers coloured by unit, logic cells dark grey, pins yellow. Input stage red, forward transforms orange, quantizer lanes yellow, register port white, inverse transforms and reconstruction green, rate estimators cyan, decision and output blue, context port magenta. The pictures of every release are in the release notes ([Hvar-TSD releases](doc/releases.rst)).

## Targets

Release 1.3 is signed off in run r15, release 1.0 in run r10 (records in `runs/`). Timing is at SS 0.63 V 100 C with 5% OCV and the specification's uncertainties, hold at FF. Figures through a memory rest on its typical-only model and are estimates.

| target | limit | release 1.3 (r15) | release 1.0 (r10) |
|---|---|---|---|
| setup, `func`, SS | slack at least 0 at the `clk` period | +16.8 ps at 800 ps, TNS 0 | +24.7 ps at 943 ps, TNS 0 |
| hold, `func`, FF | slack at least 0 | +6.8 ps | +8.5 ps |
| setup and hold, `shift` | 5 ns, slack at least 0 | +182.8 ps, +6.7 ps | +224.8 ps, +9.0 ps |
| throughput (`bench_cycles_per_mb`) | at most 320 | 304 at 2 lanes, 274 at 8 | 303, 274 |
| outline, utilization | 3:2, frozen die of 29,310 um2 | 208.764 x 140.400 um, 55.30% | the same, 53.26% |
| placed instances | about 50,000 | 64,323 (56,696 at synthesis) | 59,495 (51,507) |
| static IR drop, sign-off's memory power | at most 2% each rail (1.7% our own for 1.3) | 1.30% VDD, 1.54% VSS at 85.4 mW, memories 70.2 mW | 1.75% at 75.1 mW, memories 62.0 mW |
| static IR drop, 1.5 mW a memory | | 0.68%, 0.81% | 0.76% |
| SLVT share | at most 32% of cells | 6.7%, every register LVT | 8.5% |
| DRC, LVS, router, equivalence | clean, proved | clean, proved | clean, proved |
| scan | 16 chains, 15 on `clk` within one flop | 1,150 to 1,151 flops on `clk`, 81 on `reg_clk` | 1,128 to 1,129, 81 |
| port registers of `clk` | within 5% of the period of the mean arrival | 18.9 ps of 40 ps | 11.2 ps of 47 ps |
| coverage, lines and branches | 90% | 99.86%, 99.60% | 99.85%, 99.60% |
| mutants killed, all and control | 85%, 70% | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 |

## Releases

| release | commit | what | sign-off run | verdict |
|---|---|---|---|---|
| 1.0 | 1387770 | the design as specified | r10, `signoff/tsd.toml` | SIGNOFF PASS |
| 1.1 | 5edd884 | 1.0 with ECO 1, the transform-size bias (TSIZE_BIAS at 0x010), on the routed 1.0 database | r11, `signoff/tsd.toml` and `signoff/tsd_eco.toml` | SIGNOFF PASS for both |
| 1.2 | bb588db | 1.1's function on a compact outline (die 24,196 um2), laid out from the start | r13, `signoff/tsd_compact.toml` | SIGNOFF PASS |
| 1.3 | a6c7770 | speed grade: 1.1's function with `clk` at 800 ps on release 1.x's outline, pins and straps, laid out from the start | r15, `signoff/tsd_1g25.toml` | SIGNOFF PASS |

`eco/` holds ECO 1 as patches of the RTL, model and bench with its layout scripts, `compact/` the settings of release 1.2 and `grade/` those of release 1.3 with its four RTL patches. The release notes give each release's targets, pictures, sign-off and open items.

## Status

Every release has SIGNOFF PASS from a whole sign-off run and passes all our own checks. Release 1.3's run r15 passed 28 checks, goals included, on a layout made in 10 minutes from an empty build folder. Afterwards a whole `make signoff` in a fresh clone of c96e43a rebuilt all four layouts with their recorded DEF checksums and gave SIGNOFF PASS for all four configurations. The commits after a6c7770 change only documents and add our own case for mutant 107 (`make grade-probe-distortion`).

## Open

- Release 1.3 leaves 7 gcell edges one track over the adjusted capacity after global routing, none over the real one. Detailed routing is clean.
- Release 1.3's hold slack at FF is +6.7 ps in shift mode (`scan_in[15]`) and +6.8 ps in func mode (`mb_header[5]`). It places 3,504 hold buffers, 691 of them behind input ports. The port budgets count from the mean clock arrival, so the tree's delay cancels, and those buffers make up for the 5% OCV derate on both clock paths (about 27 ps), the capture flop's offset from the mean (up to 11 ps), the 8 ps hold uncertainty and the flop's hold time against about 12 ps of driving cell, port wire and input buffer (run r15, section Correction: input-port hold).
- Release 1.3 places 64,323 instances, 29% above the planned 50,000, at the smallest lane count.
- Control mutant 107 survives the locked bench in release 1.3, and only our own case catches it. Sign-off's `rtl` check leaves 125 of 53,686 compare points to 20,000 random cycles, and our own equivalence run proves the whole netlist.
- The specification's limits give `scan_en` no budget in shift mode, so it is bounded like the asynchronous inputs, to one func period from the pin with no hold check, rather than by an input delay of its own.
- Mutants 22 (a clock gate's test enable) and 27 (a context reloaded before use) survive in every release and change nothing seen at the ports, as far as we can tell. Their equivalence proofs ended without an answer (`tools/mutant_equiv.sh`). Mutant 100 is proved equal at the unit's boundary, but sign-off still counts it as surviving.
- The memories' figures (power, IR drop, timing through them) rest on the kit's fake memory views, and sign-off's drop charges each memory its model's power plus 1.5 mW, more than the specification's 1.5 mW.
- `duplicates` still shows much of the walk of `tsd_rate4` repeated in `tsd_rate8`, and port lists repeated in the bench and the test wrappers. The ECO's picture and chain-file code share their common parts with the release's scripts (`flow/layout_picture.py`, `flow/scan_chains.tcl`), with the release's and the ECO's outputs unchanged byte for byte.

## Use

`make ci` is the test command, which CI runs (`.ci/run`). It runs the model's tests, the sign-off command's lock, design, bench, mutant and coverage checks, the failing demonstrations of our own checks, synthesis and the layout through detailed placement with the cell-list, SLVT and floorplan checks, the equivalence proof and scan shift simulation of the placed netlist, and the early sign-off on the placed DEF. Beside these run the patched model's tests and bench on the patched RTL (`make eco-ci`) with the failing demonstration of the netlist-change derivation, the compact derivative's placement with its target checks and early sign-off (`make compact-ci`), and the speed grade's chain (`make grade-ci`, within a budget of its own of 22 minutes): the locked bench with mutants and coverage on the grade's RTL, its synthesis and placement with the floorplan, pin-position and scan target check and its failing demonstration on a moved pin, and its early sign-off. On 8 threads CI took 12 minutes on a fresh clone of a6c7770 with the grade's chain, against 11 minutes on a fresh clone of b715c73, before the grade's rules landed, on the same machine.

`make signoff` rebuilds everything to GDS, the release 1.0 layout with the ECO on it and, side by side, the compact derivative and the speed grade, writes the hand-off views of all four (LEF, Liberty and SPEF at three corners, netlists, SDC for each mode and corner), runs the whole sign-off of each configuration in turn, which records its figures in `runs/signoff.csv`, and our own checks on each layout. From an empty build folder in a fresh clone of c96e43a it took 2 hours 13 minutes on 8 threads (run r15).

Each release's make targets are in the release notes: `make gds views ir` and `make signoff-own` for release 1.0, `make eco-layout` for ECO 1, `make compact` for release 1.2 and `make grade` for release 1.3, each in a build folder of its own. `make views views-check` writes the hand-off views from the routed layout and reads them back at a top level, as the integration notes describe.

Required tools: the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS counts as signed off), and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. The layout runs the stages of OpenROAD-flow-scripts from `$FLOW_HOME` with the block's own steps as hooks (specification, section Layout flow) and reads its ASAP7 platform in place. `build/` holds every generated file and can be a link to another disk.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, integration notes, release notes, for releases 1.0 to 1.3 |
| `rtl/`, `tb/`, `model/` | SystemVerilog, one module a file; testbench, reset bench and memory models; bit-exact reference model and vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/`, `flow/` | SDC for modes `func` and `shift`; settings and hooks of the layout flow, restricted library, scan, views, pictures, own checks |
| `signoff/`, `runs/` | sign-off configurations, locked limits and pending items; table of runs, records, recorded sign-off figures |
| `tools/` | everything specific to the tools: synthesis script, command lines, tool README |
| `eco/`, `compact/`, `grade/` | releases 1.1, 1.2 and 1.3: patches, settings, memory places, pin order and make rules |
