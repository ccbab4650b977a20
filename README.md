# Hvar-TSD

Hvar-TSD is the luma transform-size decision unit of an H.264 High-profile inter encoder. For each 16x16 macroblock it forms the residual, runs both the 4x4 and the 8x8 integer transforms, quantizes, dequantizes and reconstructs both exactly, estimates the CABAC rate of both level sets from working context states, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. It streams the chosen levels to the entropy coder and the chosen reconstruction to the deblocking filter. It is one hardened partition on ASAP7 at 1.06 GHz (943 ps), with ten SRAM macros and two quantizer lanes.

![Floorplan](doc/images/floorplan.png)

The placed layout, drawn by `make floorplan-image`: registers coloured by unit, logic cells dark grey, pins yellow. The input stage (red) sits in the north-west beside the input memories (orig, pred) at the west edge, and the forward transforms (orange) fill the west half round the scale memories. The quantizer lanes (yellow) and the register port's staging registers (white) meet in the middle band, the inverse transforms and reconstruction (green) fill the south-east, and the rate estimators (cyan) stand behind the level memories in the north-east, with the decision and output (blue) and the context port (magenta) at the east edge. The macroblock pins are on the west edge, the level, context and reconstruction pins on the east edge from north to south, and the register, clock, reset and scan pins on the south edge. The routed layout is in `doc/images/routed.png` (`make route-image`).

## Targets

Figures from the whole sign-off run r08 (its record is in `runs/`), made on the layout of commit b3aa3e1 by the earlier flow of our own stage scripts, unless stated. The layout now runs on OpenROAD-flow-scripts (run r09), and the whole run of that layout replaces these figures once it is made. Timing is at SS 0.63 V 100 C with 5% OCV and the specification's uncertainties, hold also at FF. Every figure that goes through a memory rests on its typical-only model and is an estimate.

| target | limit | measured |
|---|---|---|
| setup, `func`, SS | 943 ps, slack at least 0 | +23.4 ps (WNS), TNS 0 |
| hold, `func`, FF | slack at least 0 | +4.1 ps (+15.2 ps at TT, +22.2 ps at SS) |
| setup and hold, `shift` | 5 ns, slack at least 0 | setup +194.4 ps at SS, hold +4.1 ps at FF |
| throughput (`bench_cycles_per_mb`) | at most 320 | 303 at 2 lanes, 274 at 8 (`tools/throughput.sh`) |
| placed instances | about 50,000 | 62,174 (51,507 at synthesis) |
| starting utilization, outline | 53%, 3:2, long side east-west | outline frozen at RTL freeze at 53.07%: core 204.444 x 136.080 um, die 208.764 x 140.400 um. 53.21% with the present RTL |
| routing layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7 |
| static IR drop | at most 2% each rail | 1.75% (12.2 mV) at 74.5 mW, of which the memories draw 62.0 mW |
| SLVT share | at most 32% of cells | 7.1% of 62,174, every register LVT |
| cell list | nothing off the approved list, synthesis to fill | clean on all five netlists (`make signoff-own`) |
| DRC, LVS, router | clean | 0 router violations, DRC and LVS pass |
| equivalence | final netlist equal to the RTL | proved by sign-off and by our own run |
| scan | full scan, 16 chains, none crossing clocks | 15 chains on `clk` of 1,128 to 1,129 flops, 1 on `reg_clk` of 81, shift simulation passes |
| coverage | 90% lines and branches | 99.85% lines, 99.60% branches |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 |

## Status

The whole sign-off run r08 gives SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable). Our own checks (`make signoff-own`: cell list on every netlist, SLVT share, floorplan and scan targets, scan shift simulation, equivalence of the final netlist, four-state reset run, throughput at 2 and 8 lanes) all pass on the same layout.

Since the RTL freeze, the RTL changed once, for three cases found by a second reading of the plan (design review, section Second review): a started macroblock completes its input, a commit to the active scale bank stops new macroblocks, and a context set commits only when whole. The floorplan takes the frozen outline as a setting, and the clock-tree stage orders the scan chains by leaf clock net, which cut the hold buffers from 13,460 to 4,518 (r08).

Open or weak:
- The placed count is 62,174, about 24% above the planned 50,000, at the smallest lane count. Most of it is the transpose and reordering buffers of the 8x8 transforms, 4,518 hold buffers and the 1,168 buffers of the scan enable tree.
- Three mutants survive that change nothing seen at the ports, as far as we can tell without a proof: a clock gate's test enable (power only), a context that is reloaded before it is used, and a half that the input stage already holds.
- Hold at FF has +4.1 ps of slack, on a memory input whose 50 ps hold time comes from the typical-only view.
- The memories' figures (power, IR drop, timing through them) rest on the kit's fake memory views.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's tests; the sign-off command's lock, design, bench, mutant and coverage checks; the failing demonstrations of our own checks; synthesis and the layout through detailed placement with the cell-list, SLVT and floorplan checks; the equivalence proof and scan shift simulation of the placed netlist; and the early sign-off on the placed DEF. It takes about 20 minutes.

`make signoff` rebuilds everything to GDS, writes the hand-off views (LEF, Liberty at three corners, SPEF, netlist, SDC) and runs the whole sign-off and our own checks (about 50 minutes on 8 threads).

`make views views-check` writes the hand-off views from the routed layout and checks them, reading them back at a top level as the integration notes describe.

Required tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions. The flow reads the ASAP7 platform of OpenROAD-flow-scripts in place. `build/` holds every generated file and can be a link to another disk.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, four-state reset bench, memory models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | settings and hooks of the layout flow (OpenROAD-flow-scripts), restricted library, scan, views, pictures, own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, records, recorded sign-off figures |
| `tools/` | everything specific to the tools: synthesis script, command lines, tool README |
