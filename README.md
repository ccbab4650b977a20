# Hvar-TSD

Hvar-TSD is the luma transform-size decision unit of an H.264 High-profile inter encoder. For each 16x16 macroblock it forms the residual, runs both the 4x4 and the 8x8 integer transforms, quantizes, dequantizes and reconstructs both exactly, estimates the CABAC rate of both level sets from working context states, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. It streams the chosen levels to the entropy coder and the chosen reconstruction to the deblocking filter. It is one hardened partition on ASAP7 at 1.06 GHz (943 ps), with ten SRAM macros and two quantizer lanes.

![Floorplan](doc/images/floorplan.png)

The placed layout, drawn by `make floorplan-image`: registers coloured by unit, logic cells dark grey, pins yellow. The input stage (red) sits in the north-west beside the input memories (orig, pred) at the west edge, and the forward transforms (orange) fill the west half round the scale memories. The quantizer lanes (yellow) and the register port's staging registers (white) meet in the middle band, the inverse transforms and reconstruction (green) fill the south-east, and the rate estimators (cyan) stand behind the level memories in the north-east, with the decision and output (blue) and the context port (magenta) at the east edge. The macroblock pins are on the west edge, the level, context and reconstruction pins on the east edge from north to south, and the register, clock, reset and scan pins on the south edge. The routed layout is in `doc/images/routed.png` (`make route-image`).

## Targets

Release 1.0 is commit 1387770. The figures come from its whole sign-off run r10 (`make signoff` from a clean checkout, record in `runs/`), unless stated. Timing is at SS 0.63 V 100 C with 5% OCV and the specification's uncertainties, hold also at FF. Every figure that goes through a memory rests on its typical-only model and is an estimate.

| target | limit | measured (r10) |
|---|---|---|
| setup, `func`, SS | 943 ps, slack at least 0 | +24.7 ps (WNS), TNS 0 (+155.2 ps at TT, +193.4 ps at FF) |
| hold, `func`, FF | slack at least 0 | +8.5 ps (+17.4 ps at TT, +27.3 ps at SS) |
| setup and hold, `shift` | 5 ns, slack at least 0 | setup +224.8 ps at SS, hold +9.0 ps at FF; the `scan_en` tree has 422.4 ps of slack against its 943 ps bound |
| throughput (`bench_cycles_per_mb`) | at most 320 | 303 at 2 lanes, 274 at 8 (`tools/throughput.sh`) |
| placed instances | about 50,000 | 59,495 (51,507 at synthesis) |
| starting utilization, outline | 53%, 3:2, long side east-west, frozen at RTL freeze | core 204.444 x 136.080 um, die 208.764 x 140.400 um (29,310 um2, the locked goal), 53.26% after the flow's floorplan stage |
| routing layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7 |
| static IR drop | at most 2% each rail | 1.75% (12.2 mV) at 75.1 mW, of which sign-off charges the memories 62.0 mW; 0.76% with the specification's 1.5 mW a memory (`make ir`) |
| SLVT share | at most 32% of cells | 8.5% of 59,495, every register LVT |
| cell list | nothing off the approved list, synthesis to fill | clean on all five netlists (`make signoff-own`) |
| DRC, LVS, router | clean | 0 router violations, DRC and LVS pass |
| equivalence | final netlist equal to the RTL | proved by sign-off and by our own run |
| scan | full scan, 16 chains, none crossing clocks | 15 chains on `clk` of 1,128 to 1,129 flops, 1 on `reg_clk` of 81, shift simulation passes |
| clock, port registers | within 5% of the period of the mean arrival | latency 296 ps at SS, skew 28 ps; port registers of `clk` within 11.2 ps of the mean arrival |
| coverage | 90% lines and branches | 99.85% lines, 99.60% branches |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 |

## Status

The whole sign-off run r10 of release 1.0 gives SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable). Our own checks (`make signoff-own`: cell list on every netlist, SLVT share, floorplan and scan targets, scan shift simulation, equivalence of the final netlist, four-state reset run, throughput at 2 and 8 lanes, and the hand-off views with their read-back) all pass on the same layout. The commits after 1387770 change only documents and the recorded figures, and a run with the release bars on that layout, which compares the figures with the record, also gives SIGNOFF PASS (29 passed).

The layout runs the stages of OpenROAD-flow-scripts from its own Makefile, with the block's floorplan, scan, power grid, clock-tree, repair and ECO steps as hooks (specification, section Layout flow; run r09). Shift mode times the `scan_en` tree, and the tree's fanout follows the slew at its loads. `make views` writes the hand-off views, and `make views-check` reads them back at a top level (integration notes).

Open or weak:
- The placed count is 59,495, about 19% above the planned 50,000, at the smallest lane count. Most of it is the transpose and reordering buffers of the 8x8 transforms and 3,623 hold buffers. The design was neither padded nor cut.
- The specification's limits give `scan_en` no budget in shift mode, so it is bounded like the asynchronous inputs, to 943 ps from the pin with no hold check, rather than by an input delay of its own.
- Two mutants survive that change nothing seen at the ports, as far as we can tell: a clock gate's test enable and a context that is reloaded before it is used. Their equivalence proofs ended without an answer (`tools/mutant_equiv.sh`). A third, a half that the input stage already holds, is proved equal at the unit's boundary, but sign-off still counts it as surviving.
- The bench sees a wrong 8x8 context load only when it changes a decision: a changed copy that reloaded context 31 from the wrong word passed the workload run.
- Hold at FF has +8.5 ps of slack, on the register port's input `rb_we`.
- Global routing ended with 31 gcell edges one track over the adjusted capacity, none over the real one, near the south scan pins. Detailed routing is clean.
- The memories' figures (power, IR drop, timing through them) rest on the kit's fake memory views, and sign-off's drop charges them more than the specification assumes.
- `duplicates` still shows much of the walk of `tsd_rate4` repeated in `tsd_rate8`, and port lists repeated in the bench and the test wrappers.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's tests; the sign-off command's lock, design, bench, mutant and coverage checks; the failing demonstrations of our own checks; synthesis and the layout through detailed placement with the cell-list, SLVT and floorplan checks; the equivalence proof and scan shift simulation of the placed netlist; and the early sign-off on the placed DEF. It takes about 20 minutes.

`make signoff` rebuilds everything to GDS, writes the hand-off views (LEF, Liberty and SPEF at three corners, netlists, SDC for each mode and corner), runs the whole sign-off, which records its figures in `runs/signoff.csv`, and our own checks (about 70 minutes on 8 threads).

`make views views-check` writes the hand-off views from the routed layout and checks them, reading them back at a top level as the integration notes describe.

Required tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions. The layout runs OpenROAD-flow-scripts from `$FLOW_HOME` and reads its ASAP7 platform in place. `build/` holds every generated file and can be a link to another disk.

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
