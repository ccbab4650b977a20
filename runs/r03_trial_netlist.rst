r03: trial netlist placed
=========================

The full RTL at 2 lanes, after the front end's last area changes, was synthesized and taken through floorplan, scan swap, first global placement, scan stitching and detailed placement.

Floorplan. Cells after the scan swap take 9,980 um2 and the ten memories 4,786 um2. At 53% on a 3:2 core this gives a core of 204.444 x 136.350 um and a die of 208.764 x 140.670 um (2.16 um margin), utilization 52.97%, aspect 1.4994.

Placement::

    [INFO GPL-1019] Final overflow: 0.0990
    [INFO DPL-0009] Utilization: 54.6%
    worst slack max 44.35
    tns max 0.00
    scan: 16894 flops on clk, 81 on reg_clk, 799 kept off chain ends

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (earlier RTL)
     - r03
   * - synthesis cells
     - 54,436
     - 51,211
   * - placed instances
     - 62,242
     - 58,704
   * - WNS / TNS at the slow corner (ps)
     - +3 / 0
     - +44 / 0
   * - overflow after global placement
     - 0.098
     - 0.099

Placed timing is within the 5% of the period (-47 ps) that the trial netlist aims at, with ideal clocks. The placed netlist was proved equal to the RTL (scan enable and test mode at 0, scan outputs left out), and the scan shift simulation passed on all 16 chains (81 to 1,127 flops). Before that, the shift failed on every chain, because synthesis ties the test enable of the 380 clock gates it infers low. The scan swap now moves those pins to ``scan_en``.

Not checked at this stage: hold (ideal clocks), routing congestion, IR drop.
