# Hvar-TSD

Hvar-TSD is the luma transform-size decision unit of an H.264 High-profile inter encoder. For each 16x16 macroblock it forms the residual, runs both the 4x4 and the 8x8 integer transforms, quantizes, dequantizes and reconstructs both exactly, estimates the CABAC rate of both level sets from working context states, and picks the transform size and the luma coded-block pattern with the lowest Lagrangian cost. It streams the chosen levels to the entropy coder and the chosen reconstruction to the deblocking filter. It is one hardened partition on ASAP7 at 1.06 GHz (943 ps), with ten SRAM macros and two quantizer lanes.

![Placed layout](doc/images/placed.png)

The picture is the placed trial netlist (run r03): memories MY along the north and south edges, input memories at the west edge, snapshot memories in the east, and the lower-density middle band.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with OCV and uncertainty, unless stated. The run is in `runs/runs.rst`, the commit is where its inputs stand.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock `clk` | 943 ps | WNS +44 ps, TNS 0 (placement, ideal clocks) | r03 | 5a47641 |
| throughput (`bench_cycles_per_mb`) | at most 320 | 304 at 2 lanes, 274 at 8 | bench, throughput script | febb971 |
| placed instances | about 50,000 | 58,704 (51,211 at synthesis) | r03 | 5a47641 |
| starting utilization, aspect | 53%, 3:2, long side east-west | 52.97%, 1.4994, core 204.444 x 136.350 um | r03 | 5a47641 |
| SLVT share of cells | at most 32% | see `make slvt` | r03 | 5a47641 |
| cell list | no cell off the approved list | clean at synthesis and placement (`make check-cells`) | r03 | 5a47641 |
| equivalence | placed netlist equal to the RTL | proved (scan enable and test mode at 0) | r03 | 5a47641 |
| scan | 16 chains, none crossing clocks | 15 on `clk` (1,126 to 1,127 flops), 1 on `reg_clk` (81), shift simulation passes | r03 | 5a47641 |
| coverage | 90% lines and branches | 99.9% lines, 99.5% branches | mutant run 1 | febb971 |
| mutants | 85% of 30, 70% of 20 control | 76.7% and 90% | mutant run 1 | febb971 |
| setup, hold at both corners, IR drop, DRC, LVS | sign-off limits | not yet run: the design is not routed | | |

## Status

Closed: the specification, the reference model and its vectors, the RTL of every unit, the self-checking testbench (nine runs, all passing), the restricted cell list and its checks, constraints for both modes, and the flow through detailed placement with scan stitched.

Open:
- The layout after placement (clock tree, routing, fill, GDS) and a whole sign-off run. The design is not signed off.
- Mutants: 23 of 30 caught over all modules, below the 85% bar. Each survivor needs a better test.
- The placed count is about 17% above the planned 50,000 instances at the smallest lane count, mostly from the transpose and reordering buffers of the 8x8 transforms.

## Use

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model's tests, the sign-off command's lock, design, bench and mutant checks, the failing demonstrations of our own checks, synthesis and the layout through detailed placement with the cell-list, SLVT and floorplan checks, the equivalence proof and scan shift simulation of the placed netlist, and the early sign-off on the placed DEF. `make signoff` rebuilds everything and runs the whole sign-off.

Required tools: the `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst` with their versions. The flow reads the ASAP7 platform of OpenROAD-flow-scripts in place. `build/` holds every generated file and can be a link to another disk.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, four-state reset bench, memory models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated bench vectors and the bad inputs of our own checks |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | restricted library, floorplan, power grid, scan, placement and layout scripts, own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and records |
| `tools/` | everything specific to the tools: synthesis script, command lines, tool README |
