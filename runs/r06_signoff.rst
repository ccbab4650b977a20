r06: whole sign-off run, SIGNOFF PASS
=====================================

The layout that ``make gds views ir`` builds at commit b079606 (the r05 grid and scan enable tree, the core in 2.16 um height steps, and distinct names for the tree's buffers and nets) was routed with 0 router violations, and the whole sign-off run was made on it with ``--record``. It took 38 minutes on 8 threads.

::

    PASS  electrical   13 of 13 items passed, 408 s
    PASS  slack        36 of 36 items passed, 415 s
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  routing      6 of 6 items passed, 1451 s
    PASS  gatesim      22 of 22 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 1855 s
    PASS  mutants      2 of 2 items passed, 2006 s
    PASS  rtl          7 of 7 items passed, 2259 s
    SIGNOFF PASS tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r06
   * - setup slack, func, SS
     - +41.4 ps
     - +23.5 ps
   * - hold slack, func, FF
     - +7.1 ps
     - +4.9 ps
   * - setup slack, shift, SS
     - +208.2 ps
     - +178.1 ps
   * - scan enable slew at SS, worst pin
     - 365 ps (27 pins over 320)
     - within the limit
   * - static IR drop, worst rail
     - 3.29%
     - 1.75% (12.2 mV)
   * - placed cells (no fill), cell area
     - 69,789, 11,707 um2
     - 69,168, 11,712 um2
   * - power at the workload, of which memories
     - 75.2 mW, 62.0 mW
     - 74.7 mW, 62.0 mW
   * - clock latency, skew, port skew, clock slew
     - 298 ps, 23 ps, 13 ps, 38.9 ps
     - 306 ps, 38 ps, 17 ps, 42.6 ps
   * - wire length
     - 459,870 um
     - 450,455 um
   * - DRC violations (markers in rules that stock blocks break)
     - 0 (36,941)
     - 0 (56,121)

Setup slack fell by 18 ps, because the M5 straps now take twice the M5 tracks and some long wires moved up. The worst hold slack, +4.9 ps at FF in both modes, is a scan path from one flop's QN to the next flop's SI in the front end.

Our own checks on the same layout (``make signoff-own``) all passed: the cell list on the synthesis netlist and the placed, clock-tree, routed and filled DEFs (51,211 to 154,059 instances), the SLVT share (5.9% of 69,168 cells, every register LVT), the floorplan and scan targets (core 204.444 x 136.080 um at 53.07%, 16 chains of 81 to 1,127 flops), the scan shift simulation on the final netlist, the equivalence proof of the final netlist, the four-state reset run (244 edges, none unknown) and the throughput at 2 and 8 lanes (303 and 274 cycles a macroblock).

Not run on this layout: the timing views were written but not read back at a top level, and the drc deck ran on 63 of the die's 315 windows, as the sign-off command chooses for a die of this size.

After the run, the clock-tree, route and finish stages were refactored to share their setup (commit 000d739). Rebuilt from the placed database, the clock-tree, routed and final DEFs and the final netlist were byte for byte those of this run, so its figures stand for the later commits.
