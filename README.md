# Hvar-TSD

Hvar-TSD is the luma transform-size decision unit of an H.264 High-profile inter encoder. For each 16x16 macroblock it forms the residual, runs both the 4x4 and the 8x8 integer transforms, quantizes, dequantizes and reconstructs both exactly, estimates the CABAC rate of both level sets from working context states, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. It streams the chosen levels to the entropy coder and the chosen reconstruction to the deblocking filter. It is one hardened partition on ASAP7 at 1.06 GHz (943 ps), with ten SRAM macros and two quantizer lanes.

Release 1.1 adds the TSIZE_BIAS register, which leans the size choice towards one size per stream (`J8 + b < J4`), as a functional ECO on the routed database of release 1.0. The release 1.0 RTL, constraints, layout scripts and database stay as they were, and `eco/` holds the RTL, model and bench change as patches, with the ECO scripts. The documents in `doc/` describe releases 1.0 to 1.3 and say which release each part holds for.

Release 1.2 is a compact derivative: release 1.1's function, synthesized from the patched sources and laid out from the start on an outline 17% smaller, for the four copies of the cost-down tape-out. `compact/` holds its settings, and it runs the release's layout, view and check rules in a build folder of its own, `build/compact`. The Makefile includes the ECO's and the derivative's rules, so that `make signoff` and `make ci` run all of them.

Release 1.3 is the speed grade: release 1.1's function at 1.25 GHz (`clk` at 800 ps) on release 1.x's outline, with every pin at release 1.x's position and release 1.x's M8 and M9 supply straps, so that the chip takes it in place of release 1.1. `grade/` holds its settings and four RTL patches, applied after the ECO's to a copy of the sources, and it runs the release's synthesis, layout, view and check rules in `build/grade`.

![Floorplan](doc/images/floorplan.png)

The placed layout, drawn by `make floorplan-image`: registers coloured by unit, logic cells dark grey, pins yellow. The input stage (red) sits in the north-west beside the input memories (orig, pred) at the west edge, and the forward transforms (orange) fill the west half round the scale memories. The quantizer lanes (yellow) and the register port's staging registers (white) meet in the middle band, the inverse transforms and reconstruction (green) fill the south-east, and the rate estimators (cyan) stand behind the level memories in the north-east, with the decision and output (blue) and the context port (magenta) at the east edge. The macroblock pins are on the west edge, the level, context and reconstruction pins on the east edge from north to south, and the register, clock, reset and scan pins on the south edge. The routed layout is in `doc/images/routed.png` (`make route-image`).

## Releases

| release | commit | what | sign-off run | verdict |
|---|---|---|---|---|
| 1.0 | 1387770 | the design as specified | r10, `signoff/tsd.toml` | SIGNOFF PASS |
| 1.1 | 5edd884 | 1.0 with ECO 1, the transform-size bias (TSIZE_BIAS at 0x010), on the routed 1.0 database | r11, `signoff/tsd.toml` and `signoff/tsd_eco.toml` | SIGNOFF PASS for both |
| 1.2 | bb588db | 1.1's function on a compact outline (die 24,196 um2), laid out from the start | r13, `signoff/tsd_compact.toml` | SIGNOFF PASS |
| 1.3 | a6c7770 | speed grade: 1.1's function with `clk` at 800 ps on release 1.x's outline, pins and straps, laid out from the start | r15, `signoff/tsd_1g25.toml` | SIGNOFF PASS |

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

### Release 1.1

The ECO's own sign-off (`signoff/tsd_eco.toml`) includes the same locked limits and holds the ECO's layout to the release's final DEF in its frozen table (ports, pins, pin order, outline and placement). Figures from run r11 (record in `runs/`). Every other figure of the table above is within 2 ps or 2% of release 1.0's.

| target | limit | measured (r11) |
|---|---|---|
| frozen ports, pins, pin order, outline, placement | unchanged since release 1.0 | unchanged; 0 cells moved, removed or resized |
| cells added (goal) | at most 600, twice the planned 300 | 328 (305 logic cells and 16 flops from the netlist change, 7 repair buffers) |
| nets rerouted | | 903 |
| setup, `func`, SS | slack at least 0 | +24.6 ps (+156.0 ps at TT, +194.7 ps at FF) |
| hold, `func`, FF | slack at least 0 | +8.4 ps |
| setup and hold, `shift` | slack at least 0 | setup +171.8 ps at SS (the register port's address into `read_data`, against its 943 ps bound), hold +9.0 ps at FF |
| placed instances | about 50,000 | 59,823 (51,552 at synthesis) |
| equivalence | final netlist equal to the patched RTL | proved by sign-off and by our own run |
| scan | 15 `clk` chains within one flop | 1,129 to 1,130 flops, 61 scan inputs moved, shift simulation passes |
| router, DRC, LVS | clean | 0 router violations, DRC and LVS pass |

![ECO 1](doc/images/eco1.png)

ECO 1 on the routed layout, drawn by `make eco-image`: added cells red and the 16 new flops yellow, both drawn larger than they are, release cells left without loads orange, other cells dark grey. The change sits in the north half of the middle band, between the register unit, whose ungated leaves take the new flops, and the registers of the decision unit to the east.

### Release 1.2

The derivative's own sign-off (`signoff/tsd_compact.toml`) includes its locked limits, which repeat release 1.x's with the die-area goal at most 24,200 um2 in place of the frozen 29,310. The netlist is release 1.1's RTL with the ECO's patches, synthesized from scratch at two lanes, and the layout starts from the floorplan. Figures from run r13 (record in `runs/`), beside release 1.0's from r10.

| target | limit | measured (r13) | release 1.0 (r10) |
|---|---|---|---|
| die area (goal) | at most 24,200 um2 | 24,196 um2, 189.864 x 127.440 um | 29,310 um2 |
| starting utilization, outline | 65%, 3:2, long side east-west | 65.0% on a core of 185.544 x 123.120 um, aspect 1.507 | 53.26%, 3:2 |
| global route | no gcell edge over capacity before detailed routing | none | 31 edges one track over |
| setup, `func`, SS | slack at least 0 | +46.9 ps (WNS), TNS 0 (+136.6 ps at TT, +181.5 ps at FF) | +24.7 ps |
| hold, `func`, FF | slack at least 0 | +11.5 ps, after the ECO stage repaired a miss of 6.2 ps (+19.8 ps at TT, +35.6 ps at SS) | +8.5 ps |
| setup and hold, `shift` | slack at least 0 | setup +242.6 ps at SS, hold +11.5 ps at FF | +224.8 ps, +9.0 ps |
| throughput | at most 320 | 303 at 2 lanes (sign-off's goal), 274 at 8 (`tools/throughput.sh`) | 303 at 2 lanes, 274 at 8 |
| placed instances | about 50,000 | 60,175 (51,552 at synthesis) | 59,495 (51,507 at synthesis) |
| pins | release 1.x's edge, layer and order | the same on every edge (`make compact-check-targets`) | |
| static IR drop | at most 2% each rail | 1.72% on VDD and 1.68% on VSS at 74.7 mW, worst at the snapshot memories; 0.85% and 0.71% with 1.5 mW a memory (`make compact-ir`) | 1.75%; 0.76% with 1.5 mW a memory |
| SLVT share | at most 32% of cells | 6.6% of 60,175, every register LVT | 8.5% |
| cell list | nothing off the approved list | clean on all five netlists (`make compact-signoff-own`) | clean |
| DRC, LVS, router | clean | 0 router violations, DRC and LVS pass | the same |
| equivalence | final netlist equal to the patched RTL | proved by sign-off and by our own run | equal to the release RTL |
| scan | 16 chains, 15 on `clk` within one flop | 1,129 to 1,130 flops on `clk`, 81 on `reg_clk`, shift simulation passes | 1,128 to 1,129 |
| clock, port registers | within 5% of the period of the mean arrival | mean arrival 293 ps at SS; port registers of `clk` within 12.6 ps | 296 ps at SS, 11.2 ps |
| coverage, mutants | 90% lines and branches; 85% and 70% killed | 99.85%, 99.60%; 28 of 30, 19 of 20 | 99.85%, 99.60%; 28 of 30, 19 of 20 |

![Release 1.2](doc/images/compact.png)

The compact layout, drawn by `make compact-floorplan-image` with the colours of the release's picture. The plan follows the same data flow on 17% less area: input memories at the west edge, scale memories in the west half with the forward transforms beside and between them, the level pair in the north-east behind the estimators, the reconstruction pair in the south-east, and the snapshot memories at the east edge by the context port. The black bands beside the memories' pins are the wider pin halos that global routing needed.

### Release 1.3

The speed grade's own sign-off (`signoff/tsd_1g25.toml`) includes its locked limits, which repeat release 1.x's with `clk` at 800 ps and every crossing and asynchronous bound at 800 ps. The netlist is release 1.1's RTL with the grade's four patches (quantizer lanes, the input stage's D0 sums, the decision's lambda, the reconstruction's row sums), synthesized with 100 ps of the period kept for the layout, at two lanes. Figures from run r15 (record in `runs/`), beside release 1.1's from r11; the project's own targets of the grade are marked.

| target | limit | measured (r15) | release 1.1 (r11) |
|---|---|---|---|
| setup, `func`, SS | 800 ps, slack at least 0 | +16.8 ps (WNS), TNS 0 (+102.6 ps at TT, +141.6 ps at FF) | +24.6 ps at 943 ps |
| hold, `func`, FF | slack at least 0 | +6.8 ps (+15.4 ps at TT, +18.6 ps at SS) | +8.4 ps |
| setup and hold, `shift` | 5 ns, slack at least 0 | setup +182.8 ps at SS against the 800 ps crossing bound, hold +6.7 ps at FF | +171.8 ps, +9.0 ps |
| throughput | at most 320 | 304 at 2 lanes, 274 at 8 (`make grade-throughput`) | 303, 274 |
| outline, pins, straps | release 1.x's | die 208.764 x 140.400 um; all 451 pins at release 1.0's position, layer and size (`make grade-check-targets`); supply pins the same as release 1.0's abstract | the same |
| starting utilization | measured on the fixed outline | 55.30% | 53.26% |
| global route | no gcell edge over capacity before detailed routing | 7 edges one track over the adjusted capacity, none over the real one (13 after the first routes) | 31 (release 1.0) |
| static IR drop | at most 2% each rail; own target 1.7% | 1.30% on VDD, 1.54% on VSS at 85.4 mW (memories 70.2 mW); 0.68% and 0.81% with 1.5 mW a memory, 0.91% and 0.89% with the memories' Liberty power (`make grade-signoff-own`) | 1.75%, 1.73% at 75.1 mW |
| clock, port registers | within 5% of the period (40 ps) of the mean arrival | mean arrival 331.3 ps at SS, 243.5 at TT, 193.7 at FF; port registers of `clk` within 18.9 ps | 296 ps at SS, 11.2 ps |
| hold buffers by class | counted at each stage | 2,956 after the tree, 3,504 final: 207 memory inputs, 665 scan hops, 691 input ports, 1,941 functional (`make grade-hold-classes`) | 3,623 (release 1.0, not classed) |
| placed instances | about 50,000 | 64,323 (56,696 at synthesis) | 59,823 (51,552) |
| SLVT share | at most 32% of cells | 6.7%, every register LVT | 8.5% |
| cell list | nothing off the approved list | clean on all five netlists | clean |
| DRC, LVS, router | clean | 0 router violations, DRC and LVS pass | the same |
| equivalence | final netlist equal to the grade's RTL | proved by sign-off and by our own run | equal to the patched RTL |
| scan | 16 chains, 15 on `clk` within one flop | 1,150 to 1,151 flops on `clk`, 81 on `reg_clk`, shift simulation passes | 1,129 to 1,130 |
| coverage, mutants | 90% lines and branches; 85% and 70% killed | 99.86%, 99.60%; 28 of 30, 18 of 20 | 99.85%, 99.60%; 28 of 30, 19 of 20 |

![Release 1.3](doc/images/grade.png)

The grade's placed layout, drawn by `make grade-floorplan-image` with the colours of the release's picture. Memories, pins and data flow are release 1.x's; the grade draws the same plan with about 8% more cells, and the grid below M8 is its own.

## Status

The whole sign-off run r10 of release 1.0 gives SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable). Our own checks (`make signoff-own`: cell list on every netlist, SLVT share, floorplan and scan targets, scan shift simulation, equivalence of the final netlist, four-state reset run, throughput at 2 and 8 lanes, and the hand-off views with their read-back) all pass on the same layout. The commits after 1387770 change only documents and the recorded figures, and a run with the release bars on that layout, which compares the figures with the record, also gives SIGNOFF PASS (29 passed).

Release 1.1 is commit 5edd884. In run r11, in a build folder that started empty, `make` rebuilt the release 1.0 layout with the same DEF checksum and the ECO on it, and `make signoff` gave SIGNOFF PASS for both configurations: 28 checks passed for `signoff/tsd.toml` (frozen, antenna, rebuilt, levels, faults and record not applicable) and 29 passed for `signoff/tsd_eco.toml`, frozen and goals included (antenna, rebuilt, levels, faults and record not applicable). Our own checks passed on both layouts (`make signoff-own`, `make eco-signoff-own`). The commits after 5edd884 add documents, the ECO picture with its script and rule, and the figures that the run recorded.

Release 1.2 is commit bb588db. In run r13 the derivative's whole sign-off (`signoff/tsd_compact.toml`) gave SIGNOFF PASS: 28 checks passed, goals included, and frozen, antenna, rebuilt, levels, faults and record are not applicable. Our own checks (`make compact-signoff-own`) passed on the same layout. The floorplan came from the 28 trials of run r12. A fresh clone built the same placed DEF of the derivative in CI, and a build folder that started empty rebuilt release 1.0's and ECO 1's final DEFs byte for byte with the final scripts. The whole sign-off runs of release 1.0 and ECO 1 were not repeated for release 1.2: their layouts and configurations are unchanged since r11, and `--only lock,design` passed for both after the documents changed.

Release 1.3 is commit a6c7770. In run r15, in a build folder that started empty, `make` rebuilt the final DEFs of release 1.0, ECO 1 and release 1.2 with the same checksums as before (650802d7..., 371a7cd5..., and 13dafe97..., which run r15 records for release 1.2), and laid out the speed grade in 10 minutes. Its whole sign-off (`signoff/tsd_1g25.toml`, with `--record`) gave SIGNOFF PASS: 28 checks passed, goals included, and frozen, antenna, rebuilt, levels, faults and record are not applicable. Our own checks (`make grade-signoff-own`) passed on the same layout: the release's own checks in the grade's folder, the abstract's supply pins against release 1.0's abstract, and the drop target of 1.7% at both memory powers, each with its bad case failing. The commits after a6c7770 change only documents and add the own case for mutant 107 with its make target. A whole `make signoff` from an empty build folder in a fresh clone of c96e43a rebuilt all four layouts, the grade's with the same DEF checksum (c7504f08...), and gave SIGNOFF PASS for all four configurations (27 checks passed for `tsd`, `tsd-compact` and `tsd-1g25` and 28 for `tsd-eco1`; lock is not applicable in a checkout outside the project's workspace) and passed all our own checks of that commit, leaving `runs/signoff.csv` unchanged.

The layout runs the stages of OpenROAD-flow-scripts from its own Makefile, with the block's floorplan, scan, power grid, clock-tree, repair and ECO steps as hooks (specification, section Layout flow; run r09). Shift mode times the `scan_en` tree, and the tree's fanout follows the slew at its loads. `make views` writes the hand-off views, and `make views-check` reads them back at a top level (integration notes).

Open or weak:
- The placed count is 59,495, about 19% above the planned 50,000, at the smallest lane count. Most of it is the transpose and reordering buffers of the 8x8 transforms and 3,623 hold buffers. The design was neither padded nor cut.
- The specification's limits give `scan_en` no budget in shift mode, so it is bounded like the asynchronous inputs, to 943 ps from the pin with no hold check, rather than by an input delay of its own.
- Two mutants survive that change nothing seen at the ports, as far as we can tell: a clock gate's test enable and a context that is reloaded before it is used. Their equivalence proofs ended without an answer (`tools/mutant_equiv.sh`). A third, a half that the input stage already holds, is proved equal at the unit's boundary, but sign-off still counts it as surviving.
- A changed copy that loads 8x8 context 31 from the wrong snapshot word passes the workload run, but the contexts and thresholds runs catch it (`tools/probe.sh`, run r11). A wrong load that never changes a decision stays unseen, as it changes nothing at the ports.
- Hold at FF has +8.5 ps of slack, on the register port's input `rb_we`.
- Global routing ended with 31 gcell edges one track over the adjusted capacity, none over the real one, near the south scan pins. Detailed routing is clean.
- The memories' figures (power, IR drop, timing through them) rest on the kit's fake memory views, and sign-off's drop charges them more than the specification assumes.
- ECO 1 leaves 182 release cells without loads (mostly the old read-data slices, which the new ones replace) and nine release hold buffers that fed moved scan inputs, since no release cell may be removed.
- The netlist change copies 174 cells for the read-data bits, because the patched synthesis groups the staging-register read multiplexers differently. A hand-made change would need fewer, but the derivation is kept to the synthesized patched RTL.
- The ECO's search for changed registers rests on simulation. The proof that the ECO netlist equals the patched RTL is sign-off's and our own equivalence run.
- Release cells are dont_touch in the ECO, so the new loads on the held register address slow the crossing into `read_data`: shift mode's worst setup slack fell from +224.8 to +171.8 ps, against the 943 ps bound.
- Sign-off's database reader cannot read the router's databases (schema 0.139 against 0.129), so the ECO's frozen table starts from the release's final DEF rather than its database.
- In the bench's write in traffic, every macroblock in flight took the new value, so one that keeps the old value was allowed but not seen.
- `duplicates` still shows much of the walk of `tsd_rate4` repeated in `tsd_rate8`, and port lists repeated in the bench and the test wrappers. The ECO's picture and chain-file code now share their common parts with the release's scripts (`flow/layout_picture.py`, `flow/scan_chains.tcl`), with the release's and the ECO's outputs unchanged byte for byte.
- Release 1.2 places 60,175 instances, 20% above the planned 50,000, with 4,261 hold buffers (2,726 at the clock tree, 876 at global routing and 659 in the ECO stage) against release 1.0's 3,623.
- The derivative's global route has no gcell edge over capacity, but its tightest area, at the corner of the channel by the north scale memory's read pins, is 103% of what detailed routing can fill. Over the 28 trials the count moved by one to eight edges with small changes and no clear cause, so a change to the netlist or the settings may bring an edge back.
- Exact 3:2 (184.680 x 123.120 um, 65.3%) left one edge over capacity, so the derivative takes the widest core under the ceiling, with an aspect of 1.507 and 4 um2 of the 24,200 um2 to spare.
- The derivative keeps release 1.x's power grid. Its drop with sign-off's memory power is 1.72% on VDD, 0.28 points under the limit, at the snapshot memories.
- Pin positions differ from release 1.x, though edges, layers and order do not, and 26 macroblock pins moved from north to south of the input memories.
- A make call in the derivative's folder once synthesized the release sources into the patched synthesis folder, which its view check reached without the options that protect it. The Makefile now passes them on, the patched synthesis was made again and matches the signed-off netlist by checksum, and our own checks ran on the signed-off files.
- The whole sign-off runs of release 1.0 and ECO 1 were not repeated for release 1.2 (see above).
- Release 1.3's global route leaves 7 gcell edges one track over the adjusted capacity (13 after the first routes), none over the real one, at the pin edges of the south 8x8 reconstruction memory and the scale memories. Two attempts (screens over the tight places with a tighter clock-tree skew, and denser screens) brought the first routes from 10 to 7 edges and then to 24; placing every pin at its exact release position moved them again. Detailed routing is clean.
- Release 1.3's hold slack at FF is +6.7 ps in shift mode (`scan_in[15]`) and +6.8 ps in func mode (`mb_header[5]`), both port inputs.
- Release 1.3 places 3,504 hold buffers (5.4% of its instances): 1,941 on functional paths, 691 behind input ports, 665 on scan hops and 207 at memory inputs. The clock-tree skew bound of 15 ps cut the count by about 5%; the input-port class follows from the specification's minimum input delay of 0.
- Release 1.3 places 64,323 instances, 29% above the planned 50,000, at the smallest lane count.
- In release 1.3 two control mutants survive the locked bench: 100, as in release 1.x, and 107, new, bit 16 of the grade's 4x4 distortion sum of quadrant 3, which follows the other quadrants' sums in the mutant and matters only when a quadrant's squared error reaches 65,536, which no case of the locked bench reaches. The bench and its runs stay locked for the grade, so sign-off still counts 107 as surviving. Our own case `tests/cases/distortion` puts that bit in the way of a decision in each of its 24 macroblocks, and `make grade-probe-distortion` (part of `make grade-signoff-own`) shows that the bench passes it on the grade's RTL and fails it on every macroblock with the RTL form of the mutant (`tests/cases/probes/recon_dist4_bit16.patch`). Sign-off's own netlist mutant was not run on that case.
- Sign-off's `rtl` check on release 1.3 proves all but 125 of 53,686 compare points, in `u_decide.partial_high`, which rest on 20,000 random cycles. Our own equivalence run proves the final netlist equal to the grade's RTL.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's tests; the sign-off command's lock, design, bench, mutant and coverage checks; the patched model's tests and the patched bench on the patched RTL (`make eco-ci`); the failing demonstration of the netlist-change derivation; the failing demonstrations of our own checks; synthesis and the layout through detailed placement with the cell-list, SLVT and floorplan checks; the equivalence proof and scan shift simulation of the placed netlist; and the early sign-off on the placed DEF. Beside these it places the compact derivative and runs its floorplan, pin-order and scan target check, their failing demonstrations, and its early sign-off (`make compact-ci`), and, beside that, the speed grade's chain (`make grade-ci`, within a budget of its own of 22 minutes): the sign-off command's lock, design, bench, mutant and coverage checks on the grade's RTL, and beside them its synthesis and placement with the floorplan, pin-position and scan target check, the check's failing demonstration on a moved pin, and its early sign-off. On 8 threads it took 12 minutes on a fresh clone of a6c7770 with the grade's chain, against 11 minutes on a fresh clone of b715c73, before the grade's rules landed, on the same machine.

`make signoff` rebuilds everything to GDS, the release 1.0 layout with the ECO on it and, side by side, the compact derivative and the speed grade, writes the hand-off views of all four (LEF, Liberty and SPEF at three corners, netlists, SDC for each mode and corner), runs the whole sign-off of each configuration in turn, which records its figures in `runs/signoff.csv`, and our own checks on each layout. From an empty build folder in a fresh clone of c96e43a it took 2 hours 13 minutes on 8 threads (run r15), with all four verdicts SIGNOFF PASS and all our own checks passed.

`make compact` lays out release 1.2 in `build/compact` (layout, views and IR drop), `make compact-signoff-own` runs our own checks on it, and any layout, view or check target of the release runs for the derivative with the prefix `compact-` (for example `make compact-global-route` or `make compact-check-targets`).

`make grade` lays out release 1.3 in `build/grade` (layout, views and IR drop), `make grade-ir-liberty` adds the drop with the memories' Liberty power, `make grade-signoff-own` runs our own checks on it, and any layout, view or check target of the release runs for the grade with the prefix `grade-` (for example `make grade-global-route`, `make grade-hold-classes` or `make grade-endpoint-classes`).

`make eco-layout` applies ECO 1: it patches a copy of the sources under `build/eco/src`, synthesizes the patched RTL, derives the netlist change from it and the routed release netlist (`eco/derive_change.py`), and runs the ECO stage (`eco/eco_layout.tcl`) on a copy of the routed release database in `build/eco/layout`. `make eco-views eco-signoff-own` write and check the ECO's views and run our own checks on its layout.

`make views views-check` writes the hand-off views from the routed layout and checks them, reading them back at a top level as the integration notes describe.

Required tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions. The layout runs OpenROAD-flow-scripts from `$FLOW_HOME` and reads its ASAP7 platform in place. `build/` holds every generated file and can be a link to another disk.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, integration notes, for releases 1.0 to 1.3 |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, four-state reset bench, memory models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | settings and hooks of the layout flow (OpenROAD-flow-scripts), restricted library, scan, views, pictures, own checks |
| `signoff/` | sign-off configurations of release 1.0, ECO 1, the compact derivative and the speed grade, locked limits, pending items |
| `runs/` | table of runs, records, recorded sign-off figures |
| `tools/` | everything specific to the tools: synthesis script, command lines, tool README |
| `eco/` | ECO 1: patches of the RTL, model and bench, the netlist-change derivation and the layout ECO stage |
| `compact/` | release 1.2: the derivative's settings, memory places, pin order and make rules |
| `grade/` | release 1.3: the speed grade's RTL patches, synthesis margin, settings and make rules |
