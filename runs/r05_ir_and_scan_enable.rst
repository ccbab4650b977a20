r05: IR drop at the memories and the scan enable tree
=====================================================

Two failures of r04 were worked on layout experiments in scratch checkouts, each taken to the routed database and checked with the router's count and our own drop analysis (``flow/ir.tcl``, the memories at 7.4 mW each and a toggle rate of 0.03, which puts our figure about 1.7 times above the sign-off's on the r04 layout: 5.49% against 3.29%).

IR drop
-------

The ten worst points of r04 were the ten memories. A register file draws 7.3 mW and a single-port memory 4.5 mW at the workload, so about 10 mA and 6 mA, and that current entered the memory's M4 pins through the one pair of core M5 straps (0.12 um, every 5.4 um) that crossed it.

.. list-table::
   :header-rows: 1

   * - attempt
     - grid change
     - router violations
     - our drop (VDD)
     - outcome
   * - r04
     - none
     - 0
     - 5.49%
     - 3.29% at sign-off
   * - a
     - M5 stripes of 0.216 um every 0.96 um over every memory, in a macro grid
     - 314
     - 3.95%
     - rejected
   * - b
     - as a, only over register files and snapshot memories, off their pin edge, with M8 and M9 every 10.8 um
     - 314, then 311 with no halo on the pin side
     - 4.67%
     - rejected
   * - c
     - core M5 straps every 2.7 um, M8 and M9 every 10.8 um
     - 0
     - 2.57%
     - taken

The router's report for a and b::

    19 at ( 153.52 105.22 ) - ( 153.54 106.54 ): pins or wires hemmed in by obstructions or supply wires

The macro grid removes the core straps that run just east of ``u_level8_ram``'s pin edge (x = 153.66 and 153.85 um), and the router could then no longer leave the pins on M4 without end-of-line conflicts. Attempt c keeps every core strap and puts at least three pairs over each register file.

Scan enable
-----------

The 27 SE pins at 365 ps of slew were not behind our stitched tree at all. Timing-driven global placement rebuffers nets before the stitching, and it had rebuilt scan_en with INVx1 and INVx4 pairs, so the stitching found three loads and built nothing. scan_en is a constant in both modes, so repair had no timing to guide it. The net is now marked do-not-touch from the scan swap on, and the stitching builds its own tree of BUFx6f at a fanout of 16 (1,089, 72 and 6 buffers on three levels), also kept as built. A whole sign-off run on that tree still found 7 pins over the limit at its top (528 ps), where the pin's driver fed the six top buffers across the die, so a BUFx12f root now stands at the pin. With it the routed design had 0 violations, setup +17.6 ps at SS and hold +4.5 ps at FF.
