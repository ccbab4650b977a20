r09: layout on OpenROAD-flow-scripts
====================================

Up to r08 the layout ran our own stage scripts from our own make rules. The reason for that, an outline sized after the scan swap, stopped holding when the outline was frozen. The layout now runs the stages of OpenROAD-flow-scripts from its Makefile with ``flow/config.mk`` as the design configuration and the synthesized netlist handed in (commit bb85d1e). Our steps hang on the flow's hooks, as the specification's layout flow section lists. Content stamps still decide which stage is due, and the stages still run on eight threads.

Where the flow's stage does what our script did, ours was removed: the tap script, the routing layer setup, port buffering, repair at placement and on the global routes, detailed routing, fill and the GDS merge. The flow did some things differently from our scripts:

- It runs a setup repair on the unplaced netlist at the floorplan, which removed 19 buffers of synthesis, and removes 34 more before timing-driven placement.
- It places the pins after a first global placement without them, so the chains are stitched on that placement and not on the timing-driven one. The chains are cut again by leaf once the tree stands, on the final placement either way.
- It buffers the ports at placement rather than at the clock tree. It took BUFx3 SLVT cells (444), which raised the SLVT share from 7.1% to 8.1%.
- It repairs setup and hold in one call on the global routes, and runs antenna repair, which found nothing.
- Its final stage extracts one corner and writes the netlist without physical cells.

Two things are new. Shift mode now times the ``scan_en`` tree, and the tree picks the fanout of each level from the slew at its loads. The first form of the constraint gave ``scan_en`` an input delay of half the shift period at each clock, with false paths between the two clocks' budgets. The layout met it, but the early sign-off run in CI failed on it twice: the specification's limits give ``scan_en`` no port budget in shift mode (``sdc``), and the false paths left the crossings to the SE pins unbounded (``constrained``). ``scan_en`` is now bounded like the reset pins, by ``set_max_delay 943 -ignore_clock_latency`` from the pin with no hold check, and the early run passes. The functional paths are live in shift mode now, so sign-off's audit of that mode takes longer (about 10 minutes in the early run). A first run stitched with one fanout for every level and a root at the south edge, and the final report showed 12 tree buffers with input slews of up to 402 ps against the library's 320 ps, because the root's net crossed the die. Each level now takes the largest fanout that keeps its loads within 160 ps at the slow corner, and the root stands at the centre of what it drives: 552 buffers at fanout 32, then 36, 6 and 2, and the root, 597 in all (1,168 in r08).

The ECO stage took part in the first run that routed. On the extracted routes the fast corner missed hold by 5.9 ps (TNS -17.1 ps) on 8 endpoints. The stage put in 134 hold buffers, routed the 247 touched nets with 0 violations and left hold at +7.8 ps in the flow's own timing. Run once by hand with a 12 ps hold margin on the same routed database, it put in 1,192 buffers and routed them clean.

Global routing ended with 31 gcell edges one track above the adjusted capacity, none above the real one, most of them at the south edge where the scan pins stand. Detailed routing left 0 violations. ``signoff run --only slack,electrical,clocks`` on this layout is in the table, and the whole run is r10.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - placed cells (no fill, taps or memories)
     - 62,174
     - 59,191
   * - hold buffers
     - 4,518
     - 3,627 (134 of them by the ECO stage)
   * - ``scan_en`` tree buffers
     - 1,168
     - 597
   * - wire length
     - 482,342 um
     - 468,769 um
   * - setup slack, func, SS (sign-off)
     - +23.4 ps
     - +21.8 ps
   * - hold slack, FF (sign-off)
     - +4.1 ps
     - +8.9 ps
   * - SLVT share
     - 7.1%
     - 8.1%
   * - router violations
     - 0
     - 0
   * - layout time, floorplan to GDS
     - about 6.5 minutes
     - about 9 minutes

Setup at SS moved by 1.6 ps. The worst path is a quantizer lane's multiplier (``u_lane.quant_scale_0`` to ``product_low_1``).
