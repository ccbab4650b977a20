Runs
====

One row a run that decided something. Timing is at the slow corner in mode ``func`` with scan flops, clock gates, 5% OCV and uncertainty in. Before the clock tree, clocks are ideal and wires are placement estimates. Cell counts are instances in the DEF (macros, taps and ties included) unless the row says synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 lanes
     - 6370284
     - synthesis at 2, 4 and 8 lanes
     - 54,436 / 58,948 / 68,706 (synthesis)
     - -16 / -18 / -18 (estimate)
     -
     -
     -
     -
     - 13,642 / 14,254 / 15,675 (synthesis)
   * - r02 first placement
     - 6370284
     - detailed placement
     - 62,242
     - +3
     - 0
     - not timed
     - 0.098 (placer)
     - not routed
     - core 28,234, cells 10,494
   * - r03 trial netlist
     - 5a47641
     - detailed placement
     - 58,704 (51,211 synthesis)
     - +44
     - 0
     - not timed
     - 0.099 (placer)
     - not routed
     - core 27,876, cells 10,271
   * - r04 first full pass
     - df8c529
     - GDS, whole sign-off run (25 passed, 4 failed)
     - 69,789 (155,292 with fill)
     - +41.4 (SS)
     - 0
     - +7.1 (FF)
     - 0 (router)
     - 0 router, 0 deck
     - die 29,367, cells 11,707
   * - r05 grid and scan enable experiments
     - a928a3d
     - routed, own IR analysis (three grid attempts)
     - 
     - +13.4 to +31.1 (flow's own)
     - 0
     - +4.5 to +7.3 (FF, flow's own)
     - 0 (router)
     - 0 or 314 router
     - 
   * - r06 sign-off
     - b079606
     - GDS, whole sign-off run, SIGNOFF PASS
     - 69,168 (154,059 with fill)
     - +23.5 (SS)
     - 0
     - +4.9 (FF)
     - 0 (router)
     - 0 router, 0 deck
     - die 29,311, cells 11,712
   * - r07 review cases
     - 7108045
     - GDS, whole sign-off run, SIGNOFF PASS
     - 71,461 (51,507 synthesis)
     - +22.6 (SS)
     - 0
     - +7.3 (FF)
     - 0 (router)
     - 0 router, 0 deck
     - die 29,311, cells 11,896
   * - r08 scan order
     - b3aa3e1
     - GDS, whole sign-off run, SIGNOFF PASS
     - 62,174 (51,507 synthesis)
     - +23.4 (SS)
     - 0
     - +4.1 (FF)
     - 0 (router)
     - 0 router, 0 deck
     - die 29,311, cells 11,145
   * - r09 flow move
     - bb85d1e
     - GDS, sign-off ``--only slack,electrical,clocks`` (3 passed)
     - 59,191 without fill, taps or memories
     - +21.8 (SS)
     - 0
     - +8.9 (FF)
     - 31 gcell edges one track over the adjusted capacity, none over the real one
     - 0 router
     - die 29,311
   * - r10 release 1.0
     - 1387770
     - GDS, whole sign-off run, SIGNOFF PASS
     - 59,495 without fill, taps or memories (51,507 synthesis)
     - +24.7 (SS)
     - 0
     - +8.5 (FF)
     - 31 gcell edges one track over the adjusted capacity, none over the real one
     - 0 router, 0 deck
     - die 29,310, cells 11,005
   * - r11 ECO 1, release 1.1
     - 5edd884
     - ECO stage on the routed release database to GDS, whole sign-off run of both configurations, SIGNOFF PASS for both
     - 59,823 without fill, taps or memories (328 added, 0 moved; 51,552 synthesis)
     - +24.6 (SS)
     - 0
     - +8.4 (FF)
     - incremental global route of 903 nets
     - 0 router, 0 deck
     - die 29,310, cells 11,051
   * - r12 compact floorplan
     - 3982b71
     - placement and global route, 28 trials of the derivative's floorplan
     - 58,000 to 63,000 after the clock tree
     - +10.5 to +37.6 (SS, global routes)
     - 0
     - +8.6 to +10.2 (FF, global routes)
     - from 15 gcell edges one track over the adjusted capacity to none (c18, c25, c28)
     - not routed
     - die 24,086 (c1 to c24), 24,196 (c25 to c28)
   * - r13 compact, release 1.2
     - bb588db
     - GDS, whole sign-off run, SIGNOFF PASS
     - 60,175 without fill, taps or memories (51,552 synthesis)
     - +46.9 (SS)
     - 0
     - +11.5 (FF)
     - none over capacity
     - 0 router, 0 deck
     - die 24,196, cells 10,997
   * - r14 speed grade trial
     - 00e3f3a
     - placement, eight placements of the speed grade at 800 ps from release 1.1's RTL to the gate
     - 53,655 to 56,696 (synthesis)
     - -10.2 (t0) to +24.1 (t7)
     - -95.2 (t1) to 0
     - not timed
     - not routed
     - not routed
     - utilization 57% after placement (t7)
   * - r15 speed grade, release 1.3
     - 95c1b38
     - GDS, whole sign-off run at 800 ps, SIGNOFF PASS; layouts L1, E1, E2 and L2
     - 64,323 without fill, taps or memories (56,696 synthesis)
     - +16.8 (SS)
     - 0
     - +6.7 (FF, shift), +6.8 (FF, func)
     - 7 gcell edges one track over the adjusted capacity (13 after the first routes), none over the real one
     - 0 router, 0 deck
     - die 29,310, cells 11,494
   * - r16 power breakdown, release 1.3
     - dee0fea
     - sign-off's power on release 1.3's final DEF, over the workload window and the whole run; access counts on the RTL
     - 64,323 (release 1.3's)
     -
     -
     -
     -
     -
     - 96.3 mW over the window, 85.4 mW over the run
   * - r17 release 1.4 RTL and trials
     - d2bb1de
     - four RTL patches; trial layouts a (patches 1, 2) and c (all four) to GDS with sign-off's power
     - a 5,445 hold buffers, c 4,029
     - c +6.5 (flow, SS)
     - 0
     - c +4.4 (flow, FF)
     - not recorded
     - c 0 router
     - a 47.7 mW, c 43.7 mW over the window
   * - r18 power recovery, release 1.4
     - f6947a9
     - GDS, whole sign-off run at 800 ps with the 50 mW goal, SIGNOFF PASS
     - 64,147 without fill, taps or memories (56,145 synthesis)
     - +6.4 (SS)
     - 0
     - +4.6 (FF, func), +9.7 (FF, shift)
     - 3 gcell edges one track over the adjusted capacity (12 after the first routes), none over the real one
     - 0 router, 0 deck
     - die 29,310, cells 11,445; 43.7 mW over the window
   * - r19 register reset mend, release 1.4.1
     - a2f0110
     - GDS, whole sign-off run at 800 ps with the 50 mW goal, SIGNOFF PASS
     - 64,340 without fill, taps or memories (56,558 synthesis)
     - +11.6 (SS)
     - 0
     - +2.1 (FF, func), +7.6 (FF, shift)
     - 5 gcell edges one track over the adjusted capacity (26 after the first routes), none over the real one
     - 0 router, 0 deck
     - die 29,310, cells 11,505; 43.7 mW over the window
   * - r20 bench at 4 and 8 lanes
     - 8ee9944
     - every bench run at 4 and 8 lanes on each release's RTL, and a probe of the 4- and 8-lane level-word code; no layout
     -
     -
     -
     -
     -
     -
     -
