r08: scan chains ordered by leaf clock net
==========================================

The r07 layout had 71,461 placed cells for 51,507 at synthesis. The hold repair after the clock tree put in 12,155 buffers and the one at global route 1,219 more. Of the 13,460 hold buffers in the final netlist, 9,547 ended on a scan input. Placement stitches each chain through a stripe of flops by location, before the tree exists, so most neighbours on a chain hung on different leaves of the tree. At FF an SDFHx1 gives about 27 ps from clock to QN and its SI hold time is about -3 ps, which leaves about 20 ps against the 8 ps hold uncertainty and the 5% OCV on the clock paths below the common point. A hop across leaves loses that to the skew between them.

We tried three ways. Raising the hold margin from 10 to 20 ps on the placement-stitched chains gave +14.9 ps of hold at FF in the flow's own timing, but 22,600 hold buffers and 85,000 placed cells, so it was dropped. Ordering each chain again after the tree, with the flops of one leaf together and the leaves taken by their mean position on the old chain, cut the buffers at the tree to 3,825 but added 16% of wire (539,189 um), because leaves that spanned both halves of a stripe sent the chain back and forth. Ordering inside each chain by leaf and nearest neighbour made 4,756 buffers at the tree and was stopped there.

The flow now cuts the chains of each clock again from one walk over all its leaves (commit fcde2de). The walk takes the leaves in vertical stripes, north through the west half of each stripe and south through the east half, and the flops of a leaf from the nearest one on. Each chain keeps its flop count (1,128 or 1,129 on ``clk``, 81 on ``reg_clk``), its end flop and its scan ports. Hops between leaves fell to 1,850. With this order a hold margin of 20 ps still took 12,344 buffers at the tree, against 3,680 at 10 ps, so the margin stays at 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - hold buffers at the tree, at global route
     - 12,215, 1,245
     - 3,680, 838
   * - hold buffers in the final netlist, of them on a scan input
     - 13,460, 9,547
     - 4,518, 1,405
   * - placed cells (no fill)
     - 71,461
     - 62,174
   * - cell area
     - 11,896 um2
     - 11,145 um2
   * - wire length
     - 465,620 um
     - 482,342 um
   * - setup slack, func, SS
     - +22.6 ps
     - +23.4 ps
   * - hold slack, func and shift, FF
     - +7.3 ps
     - +4.1 ps
   * - power at the workload
     - 74.6 mW
     - 74.5 mW
   * - static IR drop, worst rail
     - 1.75%
     - 1.75% (12.2 mV)
   * - mutants (all, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

The whole sign-off run on the layout that ``make gds views ir`` builds at commit b3aa3e1 gave SIGNOFF PASS (28 passed), with ``--record``. It took 32 minutes on 8 threads.

::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  bench        15 of 15 items passed, 837 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  routing      6 of 6 items passed, 1234 s
    PASS  gatesim      22 of 22 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1808 s
    SIGNOFF PASS tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks (``make signoff-own``) all passed on the same layout: the cell list on all five netlists, the SLVT share (7.1% of 62,174 cells, every register LVT), the floorplan and scan targets (16 chains of 81 to 1,129 flops), the scan shift simulation of the final netlist through the new chain order, the equivalence proof of the final netlist, the four-state reset run and the throughput at 2 and 8 lanes (303 and 274 cycles a macroblock).

The worst hold at FF is now +4.1 ps, from a flop of the front end to a write-mask input of ``u_level4_ram``, against the memory's 50 ps hold time from its typical-only view, so the figure is an estimate. The flow's own timing put the worst hold at +6.6 ps. The mutant of r07 that held ``stop_new`` for either bank is now caught by the ``banks`` run. Not checked: the timing views were written but not read at a top level, and the drc deck ran on 63 of the die's 315 windows, as the sign-off command chooses.
